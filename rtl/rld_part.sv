module rld_part
  import rld_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic in_last,
  input  logic [5:0] in_bytes,
  input  logic in_config,
  output logic in_credit,
  output logic in_token_credit,

  output logic [1:0] out_count,
  output logic [127:0] out_data,
  output logic out_last,
  output logic out_error,
  output logic out_config,
  input  logic out_credit,

  output logic st_busy,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst;

  logic buffer_write;
  logic [ROW_BITS-1:0] buffer_write_row;
  logic [255:0] buffer_write_data;
  logic [POS_BITS-1:0] write_pos;

  logic push_valid;
  logic push_is_token;
  logic [POS_BITS-1:0] push_end_pos;
  logic push_end_full;
  logic [7:0] push_config;

  logic pq_valid;
  logic pq_is_token;
  logic [POS_BITS-1:0] pq_end_pos;
  logic [POS_BITS-1:0] pq_next_start;
  logic [7:0] pq_config;
  logic pq_complete;
  logic [IDX_BITS-1:0] pq_complete_index;
  logic pq_complete_error;

  logic retire_valid;
  logic retire_hold;
  logic retire_is_token;
  logic [IDX_BITS-1:0] retire_index;
  logic retire_error;
  logic [7:0] retire_config;
  logic retire;

  logic fetch_request;
  logic [WORD_BITS-1:0] fetch_word;
  logic fetch_grant;
  logic fetch_data_valid;
  logic [255:0] fetch_data;

  logic run_write;
  run_t run_entry;
  logic run_queue_full;
  logic [POS_BITS-1:0] skim_pos;

  logic [N_LANES-1:0] run_valid;
  logic [N_LANES-1:0] run_ready;
  run_t run;
  logic hold_valid;
  logic [POS_BITS-1:0] hold_start;
  logic queue_pending;

  logic [N_LANES-1:0] read_request;
  logic [N_LANES-1:0][WORD_BITS-1:0] read_word;
  logic [N_LANES-1:0] read_grant;
  logic [N_LANES-1:0] read_data_valid;
  logic [N_LANES-1:0][63:0] read_data;

  logic [N_LANES-1:0] write_valid;
  logic [N_LANES-1:0][IDX_BITS-1:0] write_index;
  logic [N_LANES-1:0][63:0] write_data;
  logic [N_LANES-1:0] write_grant;

  logic [N_LANES-1:0] lane_busy;
  logic [N_LANES-1:0][IDX_BITS-1:0] age_index;
  logic [N_LANES-1:0][WORD_BITS-1:0] cursor;
  logic [N_LANES-1:0][N_LANES-1:0] older;
  logic [IDX_BITS-1:0] read_index;

  logic ingress_busy;
  logic rows_busy;
  logic queue_busy;
  logic dispatch_busy;
  logic reorder_busy;

  // reset stage of the partition
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  rld_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_bytes(in_bytes),
    .in_config(in_config),
    .write_valid(buffer_write),
    .write_row(buffer_write_row),
    .write_data(buffer_write_data),
    .write_pos(write_pos),
    .push_valid(push_valid),
    .push_is_token(push_is_token),
    .push_end_pos(push_end_pos),
    .push_end_full(push_end_full),
    .push_config(push_config),
    .busy(ingress_busy)
  );

  rld_packet_queue u_packet_queue (
    .clk(clk),
    .rst(rst),
    .push_valid(push_valid),
    .push_is_token(push_is_token),
    .push_end_pos(push_end_pos),
    .push_end_full(push_end_full),
    .push_config(push_config),
    .pq_valid(pq_valid),
    .pq_is_token(pq_is_token),
    .pq_end_pos(pq_end_pos),
    .pq_next_start(pq_next_start),
    .pq_config(pq_config),
    .pq_complete(pq_complete),
    .pq_complete_index(pq_complete_index),
    .pq_complete_error(pq_complete_error),
    .retire_valid(retire_valid),
    .retire_hold(retire_hold),
    .retire_is_token(retire_is_token),
    .retire_index(retire_index),
    .retire_error(retire_error),
    .retire_config(retire_config),
    .retire(retire),
    .in_token_credit(in_token_credit),
    .busy(queue_busy)
  );

  rld_skim u_skim (
    .clk(clk),
    .rst(rst),
    .pq_valid(pq_valid),
    .pq_is_token(pq_is_token),
    .pq_end_pos(pq_end_pos),
    .pq_next_start(pq_next_start),
    .pq_config(pq_config),
    .pq_complete(pq_complete),
    .pq_complete_index(pq_complete_index),
    .pq_complete_error(pq_complete_error),
    .write_pos(write_pos),
    .fetch_request(fetch_request),
    .fetch_word(fetch_word),
    .fetch_grant(fetch_grant),
    .fetch_data_valid(fetch_data_valid),
    .fetch_data(fetch_data),
    .run_write(run_write),
    .run_entry(run_entry),
    .run_queue_full(run_queue_full),
    .skim_pos(skim_pos)
  );

  rld_dispatch #(
    .N_LANES(N_LANES)
  ) u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run_write(run_write),
    .run_entry(run_entry),
    .run_queue_full(run_queue_full),
    .run_valid(run_valid),
    .run_ready(run_ready),
    .run(run),
    .lane_busy(lane_busy),
    .older(older),
    .read_index(read_index),
    .hold_valid(hold_valid),
    .hold_start(hold_start),
    .queue_pending(queue_pending),
    .busy(dispatch_busy)
  );

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    rld_lane u_lane (
      .clk(clk),
      .rst(rst),
      .run_valid(run_valid[i]),
      .run_ready(run_ready[i]),
      .run(run),
      .read_request(read_request[i]),
      .read_word(read_word[i]),
      .read_grant(read_grant[i]),
      .read_data_valid(read_data_valid[i]),
      .read_data(read_data[i]),
      .write_valid(write_valid[i]),
      .write_index(write_index[i]),
      .write_data(write_data[i]),
      .write_grant(write_grant[i]),
      .busy(lane_busy[i]),
      .age_index(age_index[i]),
      .cursor(cursor[i])
    );
  end

  rld_age_order #(
    .N_LANES(N_LANES)
  ) u_age_order (
    .clk(clk),
    .age_index(age_index),
    .read_index(read_index),
    .older(older)
  );

  rld_bank_xbar #(
    .N_LANES(N_LANES)
  ) u_bank_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(buffer_write),
    .write_row(buffer_write_row),
    .write_data(buffer_write_data),
    .fetch_request(fetch_request),
    .fetch_word(fetch_word),
    .fetch_grant(fetch_grant),
    .fetch_data_valid(fetch_data_valid),
    .fetch_data(fetch_data),
    .read_request(read_request),
    .read_word(read_word),
    .read_grant(read_grant),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .older(older)
  );

  rld_row_free #(
    .N_LANES(N_LANES)
  ) u_row_free (
    .clk(clk),
    .rst(rst),
    .skim_pos(skim_pos),
    .lane_busy(lane_busy),
    .lane_cursor(cursor),
    .hold_valid(hold_valid),
    .hold_start(hold_start),
    .queue_pending(queue_pending),
    .run_write(run_write),
    .write_pos(write_pos),
    .in_credit(in_credit),
    .busy(rows_busy)
  );

  rld_reorder #(
    .N_LANES(N_LANES)
  ) u_reorder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .write_grant(write_grant),
    .older(older),
    .read_index(read_index),
    .retire_valid(retire_valid),
    .retire_hold(retire_hold),
    .retire_is_token(retire_is_token),
    .retire_index(retire_index),
    .retire_error(retire_error),
    .retire_config(retire_config),
    .retire(retire),
    .out_count(out_count),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error),
    .out_config(out_config),
    .out_credit(out_credit),
    .busy(reorder_busy)
  );

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      st_busy <= 1'b0;
    end else begin
      st_busy <= ingress_busy | rows_busy | queue_busy | dispatch_busy | |lane_busy | reorder_busy;
    end
  end

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
