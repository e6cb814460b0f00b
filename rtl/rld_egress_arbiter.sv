module rld_egress_arbiter (
  input logic clk,
  input logic rst,
  input logic rst_n,
  input logic egress_enable,
  input logic [3:0] beat_valid,
  input logic [511:0] beat_data [4],
  input logic [7:0] beat_keep [4],
  input logic [3:0] beat_last,
  input logic [3:0] beat_error,
  output logic [3:0] beat_take,
  output logic [3:0] drained,
  output logic [3:0] last_sent,
  output logic [3:0] error_sent,
  output logic m_axis_tvalid,
  input logic m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [1:0] m_axis_tdest
);

  logic [1:0] previous;
  logic [3:0] grant;
  logic [1:0] grant_stream;
  logic push;
  logic advance;
  logic [511:0] select_data;
  logic [7:0] select_keep;
  logic select_last;
  logic select_error;
  logic [7:0] out_keep;
  logic beat_error_out;

  logic skid_valid;
  logic [511:0] skid_data;
  logic [7:0] skid_keep;
  logic skid_last;
  logic skid_error;
  logic [1:0] skid_dest;
  logic transfer;

  // round robin, starting after the stream granted last
  always_comb begin
    grant = 4'b0000;
    grant_stream = previous;
    for (int i = 4; i >= 1; i--) begin
      if (beat_valid[2'(previous + 2'(i))]) begin
        grant = 4'b0001 << 2'(previous + 2'(i));
        grant_stream = 2'(previous + 2'(i));
      end
    end
  end

  // a beat is taken only while the skid register is empty, so the grant never
  // waits on m_axis_tready, which arrives late in the cycle.
  assign push = ~skid_valid & (|beat_valid);
  assign beat_take = {4{push}} & grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= 2'd3;
    end else if (push) begin
      previous <= grant_stream;
    end
  end

  always_comb begin
    select_data = '0;
    select_keep = '0;
    select_last = 1'b0;
    select_error = 1'b0;
    for (int s = 0; s < 4; s++) begin
      select_data = select_data | ({512{grant[s]}} & beat_data[s]);
      select_keep = select_keep | ({8{grant[s]}} & beat_keep[s]);
      select_last = select_last | (grant[s] & beat_last[s]);
      select_error = select_error | (grant[s] & beat_error[s]);
    end
  end

  // output register, refilled from the skid register first
  assign advance = ~m_axis_tvalid | m_axis_tready;
  assign out_keep = skid_valid ? skid_keep : select_keep;

  always_ff @(posedge clk) begin
    m_axis_tvalid <= rst_n & egress_enable & (~advance | skid_valid | push);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= skid_valid ? skid_data : select_data;
      for (int k = 0; k < 8; k++) begin
        m_axis_tkeep[8*k +: 8] <= {8{out_keep[k]}};
      end
      m_axis_tlast <= skid_valid ? skid_last : select_last;
      m_axis_tdest <= skid_valid ? skid_dest : grant_stream;
      beat_error_out <= skid_valid ? skid_error : select_error;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !advance) begin
      skid_data <= select_data;
      skid_keep <= select_keep;
      skid_last <= select_last;
      skid_error <= select_error;
      skid_dest <= grant_stream;
    end
  end

  // stream state seen by the packers and the status
  assign transfer = m_axis_tvalid & m_axis_tready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      drained[s] = ~(m_axis_tvalid & (m_axis_tdest == 2'(s))) & ~(skid_valid & (skid_dest == 2'(s)));
      last_sent[s] = transfer & m_axis_tlast & (m_axis_tdest == 2'(s));
      error_sent[s] = last_sent[s] & beat_error_out;
    end
  end

endmodule
