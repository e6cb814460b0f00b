module rld_regfile_64x64 (
  input logic clk,
  input logic scan_en,
  input logic read_enable,
  input logic [5:0] read_address,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [5:0] write_address,
  input logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic macro_read_enable;
  logic macro_write_enable;

  // no access while scan shifts
  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  rld_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  rld_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(macro_read_enable),
    .wen_in(macro_write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
