module rld_packet_queue
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic push_valid,
  input  logic push_is_token,
  input  logic [POS_BITS-1:0] push_end_pos,
  input  logic push_end_full,
  input  logic [7:0] push_config,

  output logic pq_valid,
  output logic pq_is_token,
  output logic [POS_BITS-1:0] pq_end_pos,
  output logic [POS_BITS-1:0] pq_next_start,
  output logic [7:0] pq_config,
  input  logic pq_complete,
  input  logic [IDX_BITS-1:0] pq_complete_index,
  input  logic pq_complete_error,

  output logic retire_valid,
  output logic retire_hold,
  output logic retire_is_token,
  output logic [IDX_BITS-1:0] retire_index,
  output logic retire_error,
  output logic [7:0] retire_config,
  input  logic retire,

  output logic in_token_credit,
  output logic busy
);

  localparam int PTR_BITS = $clog2(PACKET_QUEUE_DEPTH);

  logic [PACKET_QUEUE_DEPTH-1:0] entry_is_token;
  logic [POS_BITS-1:0] entry_end_pos [PACKET_QUEUE_DEPTH];
  logic [PACKET_QUEUE_DEPTH-1:0] entry_end_full;
  logic [IDX_BITS-1:0] entry_index [PACKET_QUEUE_DEPTH];
  logic [PACKET_QUEUE_DEPTH-1:0] entry_error;

  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] complete_ptr;
  logic [PTR_BITS:0] retire_ptr;
  logic [PTR_BITS-1:0] complete_slot;
  logic [PTR_BITS-1:0] retire_slot;
  logic completed_waiting;
  logic [PTR_BITS:0] complete_ptr_after;
  logic [PTR_BITS:0] write_ptr_after;
  logic [PTR_BITS-1:0] following_slot;
  logic head_is_token;
  logic [POS_BITS-1:0] head_end_pos;
  logic head_end_full;

  assign complete_slot = complete_ptr[PTR_BITS-1:0];
  assign retire_slot = retire_ptr[PTR_BITS-1:0];

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      complete_ptr <= '0;
      retire_ptr <= '0;
    end else begin
      if (push_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pq_complete) begin
        complete_ptr <= complete_ptr + 1'b1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 1'b1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < PACKET_QUEUE_DEPTH; i++) begin
      if (push_valid && write_ptr[PTR_BITS-1:0] == PTR_BITS'(i)) begin
        entry_is_token[i] <= push_is_token;
        entry_end_pos[i] <= push_is_token ? {{(POS_BITS-8){1'b0}}, push_config} : push_end_pos;
        entry_end_full[i] <= push_end_full;
      end
      if (pq_complete && complete_slot == PTR_BITS'(i)) begin
        entry_index[i] <= pq_complete_index;
        entry_error[i] <= pq_complete_error;
      end
    end
  end

  // skim pointer head, registered
  // the head is loaded with the entry that stands at the skim pointer after
  // this edge, the entry being pushed included, so that an end is seen no
  // later than the row that holds it.
  assign following_slot = complete_slot + 1'b1;
  assign complete_ptr_after = complete_ptr + {{PTR_BITS{1'b0}}, pq_complete};
  assign write_ptr_after = write_ptr + {{PTR_BITS{1'b0}}, push_valid};

  always_comb begin
    if (push_valid && complete_ptr_after == write_ptr) begin
      head_is_token = push_is_token;
      head_end_pos = push_is_token ? {{(POS_BITS-8){1'b0}}, push_config} : push_end_pos;
      head_end_full = push_end_full;
    end else if (pq_complete) begin
      head_is_token = entry_is_token[following_slot];
      head_end_pos = entry_end_pos[following_slot];
      head_end_full = entry_end_full[following_slot];
    end else begin
      head_is_token = entry_is_token[complete_slot];
      head_end_pos = entry_end_pos[complete_slot];
      head_end_full = entry_end_full[complete_slot];
    end
  end

  // the next packet starts on the row after the end row, which a full last beat has already reached
  always_ff @(posedge clk) begin
    if (rst) begin
      pq_valid <= 1'b0;
    end else begin
      pq_valid <= complete_ptr_after != write_ptr_after;
    end
    pq_is_token <= head_is_token;
    pq_end_pos <= head_end_pos;
    if (head_end_full) begin
      pq_next_start <= head_end_pos;
    end else begin
      pq_next_start <= {head_end_pos[POS_BITS-1:5] + 1'b1, 5'd0};
    end
  end

  assign pq_config = pq_end_pos[7:0];

  // retire pointer head, registered for the reorder read
  // the head is reloaded for one cycle after each retire, and retire_hold
  // stops the read meanwhile, so that no read pair passes the next entry.
  assign completed_waiting = retire_ptr != complete_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
      in_token_credit <= 1'b0;
    end else begin
      retire_valid <= completed_waiting & ~retire;
      in_token_credit <= retire;
    end
    retire_is_token <= entry_is_token[retire_slot];
    retire_index <= entry_index[retire_slot];
    retire_error <= entry_error[retire_slot];
    retire_config <= entry_end_pos[retire_slot][7:0];
  end

  assign retire_hold = completed_waiting & ~retire_valid;

  assign busy = write_ptr != retire_ptr;

endmodule
