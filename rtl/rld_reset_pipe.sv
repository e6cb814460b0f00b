module rld_reset_pipe (
  input logic clk,
  input logic rst_n,
  output logic [3:0] part_rst_n,
  output logic rst_south,
  output logic rst_north,
  output logic ingress_enable,
  output logic egress_enable
);

  logic sampled_n;
  logic spine_n;
  logic south_n;
  logic north_n;

  // three stages to the spine, two to each partition, which registers its
  // own rst_n once more, so every register of both levels resets on one edge
  always_ff @(posedge clk) begin
    sampled_n <= rst_n;
    spine_n <= sampled_n;
    part_rst_n <= {4{sampled_n}};
    south_n <= spine_n;
    north_n <= spine_n;
  end

  assign rst_south = ~south_n;
  assign rst_north = ~north_n;

  // port enables take rst_n straight from the pin, so that s_axis_tready and
  // m_axis_tvalid fall on the edge that first samples rst_n low
  always_ff @(posedge clk) begin
    ingress_enable <= rst_n & sampled_n & spine_n & south_n;
    egress_enable <= rst_n & sampled_n & spine_n & north_n;
  end

endmodule
