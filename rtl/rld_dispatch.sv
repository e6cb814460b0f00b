module rld_dispatch
  import rld_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic run_write,
  input  run_t run_entry,
  output logic run_queue_full,

  output logic [N_LANES-1:0] run_valid,
  input  logic [N_LANES-1:0] run_ready,
  output run_t run,
  input  logic [N_LANES-1:0] lane_busy,
  input  logic [N_LANES-1:0][N_LANES-1:0] older,
  input  logic [IDX_BITS-1:0] read_index,

  output logic hold_valid,
  output logic [POS_BITS-1:0] hold_start,
  output logic queue_pending,

  output logic busy
);

  localparam int PTR_BITS = $clog2(RUN_QUEUE_DEPTH);

  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic [PTR_BITS:0] count;
  logic [PTR_BITS:0] count_next;
  logic queue_empty;
  logic read_fire;
  logic [63:0] read_data;
  logic queue_full;
  logic [IDX_BITS-1:0] index_end;
  logic [IDX_BITS-1:0] index_end_next;
  logic [IDX_BITS-1:0] index_ahead;
  logic index_far;

  logic staged_valid;
  logic staged_move;
  run_t held_run;
  logic held_take;

  logic [N_LANES-1:0] idle_ready;
  logic [N_LANES-1:0] oldest_ready;
  logic [N_LANES-1:0] lane_select;

  // run queue macro
  rld_regfile_64x64 u_run_queue (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_fire),
    .read_address(read_ptr[PTR_BITS-1:0]),
    .read_data(read_data),
    .write_enable(run_write),
    .write_address(write_ptr[PTR_BITS-1:0]),
    .write_data(run_entry)
  );

  // queue occupancy
  assign queue_empty = count == '0;
  assign count_next = count + {{PTR_BITS{1'b0}}, run_write} - {{PTR_BITS{1'b0}}, read_fire};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      queue_full <= 1'b0;
    end else begin
      if (run_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read_fire) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      queue_full <= count_next == (PTR_BITS + 1)'(RUN_QUEUE_DEPTH);
    end
  end

  // value indices are 12 bits, so the skim unit is held below 3072 values
  // ahead of the reorder read. every index in flight, packet-queue entries
  // included, then compares unambiguously with the read index.
  always_comb begin
    if (run_write) begin
      index_end_next = run_entry.first_index + IDX_BITS'(run_entry.length_m1) + 1'b1;
    end else begin
      index_end_next = index_end;
    end
  end

  assign index_ahead = index_end_next - read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_end <= '0;
      index_far <= 1'b0;
    end else begin
      index_end <= index_end_next;
      index_far <= index_ahead >= IDX_BITS'(3072);
    end
  end

  assign run_queue_full = queue_full | index_far;

  // lane choice: an idle lane first, else the lane with the oldest run
  assign idle_ready = run_ready & ~lane_busy;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      oldest_ready[i] = run_ready[i];
      for (int j = 0; j < N_LANES; j++) begin
        if (j != i && run_ready[j] && !older[i][j]) begin
          oldest_ready[i] = 1'b0;
        end
      end
    end
    lane_select = oldest_ready;
    if (|idle_ready) begin
      for (int i = N_LANES - 1; i >= 0; i--) begin
        if (idle_ready[i]) begin
          lane_select = '0;
          lane_select[i] = 1'b1;
        end
      end
    end
  end

  assign run_valid = {N_LANES{hold_valid}} & lane_select;
  assign held_take = hold_valid & |(lane_select & run_ready);

  // macro output stage, then holding register
  assign staged_move = staged_valid & (~hold_valid | held_take);
  assign read_fire = ~queue_empty & (~staged_valid | staged_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      staged_valid <= read_fire | (staged_valid & ~staged_move);
      hold_valid <= staged_move | (hold_valid & ~held_take);
    end
    if (staged_move) begin
      held_run <= run_t'(read_data);
    end
  end

  assign run = held_run;
  assign hold_start = held_run.start;
  assign queue_pending = staged_valid | ~queue_empty;
  assign busy = queue_pending | hold_valid;

endmodule
