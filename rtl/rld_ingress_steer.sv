module rld_ingress_steer (
  input logic clk,
  input logic rst,
  input logic rst_n,
  input logic ingress_enable,
  input logic s_axis_tvalid,
  output logic s_axis_tready,
  input logic [255:0] s_axis_tdata,
  input logic [31:0] s_axis_tkeep,
  input logic s_axis_tlast,
  input logic [1:0] s_axis_tdest,
  input logic s_axis_tuser,
  input logic [3:0] room,
  output logic [3:0] pending,
  output logic [3:0] take_row,
  output logic [3:0] take_entry,
  output logic [3:0] held,
  output logic [3:0] data_open,
  output logic [3:0] in_valid,
  output logic [255:0] south_data,
  output logic south_last,
  output logic [5:0] south_bytes,
  output logic south_config,
  output logic [255:0] north_data,
  output logic north_last,
  output logic [5:0] north_bytes,
  output logic north_config
);

  logic beat_valid;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic beat_last;
  logic [1:0] beat_dest;
  logic beat_user;

  logic [3:0] in_packet;
  logic [3:0] config_packet;
  logic first;
  logic is_config;
  logic forward;
  logic [3:0] dest_select;

  logic [1:0] pair_count [16];
  logic [2:0] quad_count [8];
  logic [3:0] octet_count [4];
  logic [4:0] half_count [2];
  logic [5:0] keep_count;

  logic [3:0] station_valid;
  logic [1:0] north_valid;

  // input register R1
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_dest <= s_axis_tdest;
    beat_user <= s_axis_tuser;
  end

  // ready
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n & ingress_enable & (&room);
  end

  // packet state of each stream
  always_comb begin
    dest_select = 4'b0001 << beat_dest;
    first = ~in_packet[beat_dest];
    is_config = first ? beat_user : config_packet[beat_dest];
    forward = beat_valid & (first | ~is_config);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= '0;
      config_packet <= '0;
    end else if (beat_valid) begin
      in_packet[beat_dest] <= ~beat_last;
      config_packet[beat_dest] <= is_config;
    end
  end

  // credits taken
  assign pending = {4{beat_valid}} & dest_select;
  assign take_row = {4{beat_valid & ~is_config}} & dest_select;
  assign take_entry = {4{beat_valid & (is_config ? first : beat_last)}} & dest_select;

  // byte count of a last beat
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_count[i] = {1'b0, beat_keep[2*i]} + {1'b0, beat_keep[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = {1'b0, octet_count[2*i]} + {1'b0, octet_count[2*i+1]};
    end
    keep_count = {1'b0, half_count[0]} + {1'b0, half_count[1]};
  end

  // steering station S1, driving the south pair
  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= '0;
    end else begin
      station_valid <= {4{forward}} & dest_select;
    end
  end

  // a configuration byte with no valid byte reads as zero
  always_ff @(posedge clk) begin
    south_data[255:8] <= beat_data[255:8];
    south_data[7:0] <= (beat_last & ~beat_keep[0]) ? 8'd0 : beat_data[7:0];
    south_last <= beat_last & ~is_config;
    south_bytes <= beat_last ? keep_count : 6'd32;
    south_config <= is_config;
  end

  // steering station S2, driving the north pair
  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= '0;
    end else begin
      north_valid <= {station_valid[3], station_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    north_data <= south_data;
    north_last <= south_last;
    north_bytes <= south_bytes;
    north_config <= south_config;
  end

  assign in_valid = {north_valid[1], station_valid[2], north_valid[0], station_valid[0]};
  assign held = ({4{beat_valid}} & dest_select) | station_valid | {north_valid[1], 1'b0, north_valid[0], 1'b0};

  // streams with a data packet whose first beat has been taken and whose last beat has not
  assign data_open = in_packet & ~config_packet;

endmodule
