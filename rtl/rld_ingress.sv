module rld_ingress
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic in_last,
  input  logic [5:0] in_bytes,
  input  logic in_config,

  output logic write_valid,
  output logic [ROW_BITS-1:0] write_row,
  output logic [255:0] write_data,
  output logic [POS_BITS-1:0] write_pos,

  output logic push_valid,
  output logic push_is_token,
  output logic [POS_BITS-1:0] push_end_pos,
  output logic push_end_full,
  output logic [7:0] push_config,

  output logic busy
);

  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_last;
  logic [5:0] beat_bytes;
  logic beat_config;
  logic [ROW_BITS:0] row_count;
  logic [ROW_BITS:0] row_after;
  logic data_beat;

  // input register P1
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    beat_data <= in_data;
    beat_last <= in_last;
    beat_bytes <= in_bytes;
    beat_config <= in_config;
  end

  assign data_beat = beat_valid & ~beat_config;
  assign row_after = row_count + 1'b1;

  // rows written, with lap bit
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
    end else if (data_beat) begin
      row_count <= row_after;
    end
  end

  assign write_valid = data_beat;
  assign write_row = row_count[ROW_BITS-1:0];
  assign write_data = beat_data;
  assign write_pos = {row_count, 5'd0};

  // packet end or configuration token
  assign push_valid = beat_valid & (beat_config | beat_last);
  assign push_is_token = beat_config;
  assign push_end_full = beat_bytes[5];
  assign push_config = beat_data[7:0];

  // a byte count of 32 ends exactly on the next row
  always_comb begin
    if (beat_bytes[5]) begin
      push_end_pos = {row_after, 5'd0};
    end else begin
      push_end_pos = {row_count, beat_bytes[4:0]};
    end
  end

  assign busy = beat_valid;

endmodule
