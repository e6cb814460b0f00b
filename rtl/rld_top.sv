module rld_top (
  input logic clk,
  input logic rst_n,
  input logic s_axis_tvalid,
  output logic s_axis_tready,
  input logic [255:0] s_axis_tdata,
  input logic [31:0] s_axis_tkeep,
  input logic s_axis_tlast,
  input logic [1:0] s_axis_tdest,
  input logic [0:0] s_axis_tuser,
  output logic m_axis_tvalid,
  input logic m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [1:0] m_axis_tdest,
  output logic [3:0] stat_busy,
  output logic [3:0] stat_done,
  output logic [3:0] stat_error,
  output logic irq,
  input logic scan_en,
  input logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  localparam int ITEM_BITS = 133;

  logic [3:0] part_rst_n;
  logic rst_south;
  logic rst_north;
  logic ingress_enable;
  logic egress_enable;

  logic [3:0] room;
  logic [3:0] pending;
  logic [3:0] take_row;
  logic [3:0] take_entry;
  logic [3:0] ingress_held;
  logic [3:0] data_open;
  logic [3:0] credit_idle;
  logic [3:0] in_valid;
  logic [255:0] south_data;
  logic south_last;
  logic [5:0] south_bytes;
  logic south_config;
  logic [255:0] north_data;
  logic north_last;
  logic [5:0] north_bytes;
  logic north_config;
  logic [3:0] in_credit;
  logic [3:0] in_token_credit;

  logic [1:0] out_count [4];
  logic [127:0] out_data [4];
  logic [3:0] out_last;
  logic [3:0] out_error;
  logic [3:0] out_config;
  logic [3:0] out_credit;
  logic [3:0] st_busy;

  logic [3:0] item_valid;
  logic [1:0] item_count [4];
  logic [127:0] item_data [4];
  logic [3:0] item_last;
  logic [3:0] item_error;
  logic [3:0] item_config;
  logic [3:0] part_busy;
  logic [3:0] link_held;
  logic [3:0] head_valid;
  logic [ITEM_BITS-1:0] head_item [4];
  logic [3:0] fifo_pop;
  logic [3:0] fifo_held;

  logic [3:0] drained;
  logic [3:0] config_apply;
  logic [7:0] config_byte [4];
  logic [3:0] stored_valid;
  logic [ITEM_BITS-1:0] stored_item [4];
  logic [3:0] beat_valid;
  logic [511:0] beat_data [4];
  logic [7:0] beat_keep [4];
  logic [3:0] beat_last;
  logic [3:0] beat_error;
  logic [3:0] beat_take;
  logic [3:0] packer_held;
  logic [3:0] last_sent;
  logic [3:0] error_sent;

  logic [3:0] ingress_busy;
  logic [3:0] ingress_busy_station;
  logic [3:0] busy;

  // reset
  rld_reset_pipe u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .part_rst_n(part_rst_n),
    .rst_south(rst_south),
    .rst_north(rst_north),
    .ingress_enable(ingress_enable),
    .egress_enable(egress_enable)
  );

  // ingress
  rld_ingress_steer u_ingress (
    .clk(clk),
    .rst(rst_south),
    .rst_n(rst_n),
    .ingress_enable(ingress_enable),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser[0]),
    .room(room),
    .pending(pending),
    .take_row(take_row),
    .take_entry(take_entry),
    .held(ingress_held),
    .data_open(data_open),
    .in_valid(in_valid),
    .south_data(south_data),
    .south_last(south_last),
    .south_bytes(south_bytes),
    .south_config(south_config),
    .north_data(north_data),
    .north_last(north_last),
    .north_bytes(north_bytes),
    .north_config(north_config)
  );

  // credits and egress of each partition, the north pair one station nearer
  for (genvar p = 0; p < 4; p++) begin : g_stream
    localparam int NORTH = p % 2;

    rld_credit_counter #(
      .STAGES(1 + NORTH)
    ) u_credit (
      .clk(clk),
      .rst(rst_south),
      .take_row(take_row[p]),
      .take_entry(take_entry[p]),
      .pending(pending[p]),
      .in_credit(in_credit[p]),
      .in_token_credit(in_token_credit[p]),
      .room(room[p]),
      .idle(credit_idle[p])
    );

    rld_egress_link #(
      .STAGES(2 - NORTH)
    ) u_link (
      .clk(clk),
      .rst(rst_north),
      .out_count(out_count[p]),
      .out_data(out_data[p]),
      .out_last(out_last[p]),
      .out_error(out_error[p]),
      .out_config(out_config[p]),
      .st_busy(st_busy[p]),
      .out_credit(out_credit[p]),
      .credit_return(fifo_pop[p]),
      .item_valid(item_valid[p]),
      .item_count(item_count[p]),
      .item_data(item_data[p]),
      .item_last(item_last[p]),
      .item_error(item_error[p]),
      .item_config(item_config[p]),
      .part_busy(part_busy[p]),
      .held(link_held[p])
    );

    rld_egress_fifo #(
      .WIDTH(ITEM_BITS),
      .DEPTH(8)
    ) u_fifo (
      .clk(clk),
      .rst(rst_north),
      .push(item_valid[p]),
      .push_item({item_config[p], item_error[p], item_last[p], item_count[p], item_data[p]}),
      .head_valid(head_valid[p]),
      .head_item(head_item[p]),
      .pop(fifo_pop[p]),
      .stored_valid(stored_valid[p]),
      .stored_item(stored_item[p]),
      .held(fifo_held[p])
    );

    rld_packer u_packer (
      .clk(clk),
      .rst(rst_north),
      .head_valid(head_valid[p]),
      .head_count(head_item[p][129:128]),
      .head_data(head_item[p][127:0]),
      .head_last(head_item[p][130]),
      .head_error(head_item[p][131]),
      .head_config(head_item[p][132]),
      .stored_valid(stored_valid[p]),
      .stored_count(stored_item[p][129:128]),
      .stored_config(stored_item[p][132]),
      .pop(fifo_pop[p]),
      .drained(drained[p]),
      .config_apply(config_apply[p]),
      .config_byte(config_byte[p]),
      .beat_valid(beat_valid[p]),
      .beat_data(beat_data[p]),
      .beat_keep(beat_keep[p]),
      .beat_last(beat_last[p]),
      .beat_error(beat_error[p]),
      .beat_take(beat_take[p]),
      .held(packer_held[p])
    );
  end

  // egress
  rld_egress_arbiter u_arbiter (
    .clk(clk),
    .rst(rst_north),
    .rst_n(rst_n),
    .egress_enable(egress_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_take(beat_take),
    .drained(drained),
    .last_sent(last_sent),
    .error_sent(error_sent),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest)
  );

  // busy of the ingress side, carried north in two stages: beats held on the way, rows and entries not yet
  // returned, and open data packets, which keep a stream busy while none of the other terms holds anything
  always_ff @(posedge clk) begin
    if (rst_south) begin
      ingress_busy <= '0;
      ingress_busy_station <= '0;
    end else begin
      ingress_busy <= ingress_held | ~credit_idle | data_open;
      ingress_busy_station <= ingress_busy;
    end
  end

  assign busy = ingress_busy_station | part_busy | link_held | fifo_held | packer_held | ~drained;

  // status
  rld_status u_status (
    .clk(clk),
    .rst(rst_north),
    .last_sent(last_sent),
    .error_sent(error_sent),
    .config_apply(config_apply),
    .config_byte(config_byte),
    .busy(busy),
    .stat_busy(stat_busy),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .irq(irq)
  );

  // partitions
  rld_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_data(south_data),
    .in_last(south_last),
    .in_bytes(south_bytes),
    .in_config(south_config),
    .in_credit(in_credit[0]),
    .in_token_credit(in_token_credit[0]),
    .out_count(out_count[0]),
    .out_data(out_data[0]),
    .out_last(out_last[0]),
    .out_error(out_error[0]),
    .out_config(out_config[0]),
    .out_credit(out_credit[0]),
    .st_busy(st_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4])
  );

  rld_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_data(north_data),
    .in_last(north_last),
    .in_bytes(north_bytes),
    .in_config(north_config),
    .in_credit(in_credit[1]),
    .in_token_credit(in_token_credit[1]),
    .out_count(out_count[1]),
    .out_data(out_data[1]),
    .out_last(out_last[1]),
    .out_error(out_error[1]),
    .out_config(out_config[1]),
    .out_credit(out_credit[1]),
    .st_busy(st_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12])
  );

  rld_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_data(south_data),
    .in_last(south_last),
    .in_bytes(south_bytes),
    .in_config(south_config),
    .in_credit(in_credit[2]),
    .in_token_credit(in_token_credit[2]),
    .out_count(out_count[2]),
    .out_data(out_data[2]),
    .out_last(out_last[2]),
    .out_error(out_error[2]),
    .out_config(out_config[2]),
    .out_credit(out_credit[2]),
    .st_busy(st_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20])
  );

  rld_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_data(north_data),
    .in_last(north_last),
    .in_bytes(north_bytes),
    .in_config(north_config),
    .in_credit(in_credit[3]),
    .in_token_credit(in_token_credit[3]),
    .out_count(out_count[3]),
    .out_data(out_data[3]),
    .out_last(out_last[3]),
    .out_error(out_error[3]),
    .out_config(out_config[3]),
    .out_credit(out_credit[3]),
    .st_busy(st_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[3:0] = 4'b0000;

endmodule
