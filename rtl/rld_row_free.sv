module rld_row_free
  import rld_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic rst,

  input  logic [POS_BITS-1:0] skim_pos,
  input  logic [N_LANES-1:0] lane_busy,
  input  logic [N_LANES-1:0][WORD_BITS-1:0] lane_cursor,
  input  logic hold_valid,
  input  logic [POS_BITS-1:0] hold_start,
  input  logic queue_pending,
  input  logic run_write,
  input  logic [POS_BITS-1:0] write_pos,

  output logic in_credit,
  output logic busy
);

  localparam int CANDIDATES = N_LANES + 2;
  localparam int ROW_PTR_BITS = ROW_BITS + 1;

  // every source of the limit only moves forward, so a limit taken from
  // registered copies of them is late but never too far. a run being
  // written to the run queue freezes the limit like a queued one, because
  // the skim position may already be past its start.
  logic [CANDIDATES-1:0][ROW_PTR_BITS-1:0] candidate_row;
  logic [CANDIDATES-1:0] candidate_valid;
  logic limit_frozen;

  logic [ROW_PTR_BITS-1:0] freed_row;
  logic [ROW_PTR_BITS-1:0] limit_row;
  logic [CANDIDATES-1:0][ROW_PTR_BITS-1:0] distance;
  logic [CANDIDATES-1:0][ROW_PTR_BITS-1:0] ranked_row;
  logic [CANDIDATES-1:0][ROW_PTR_BITS-1:0] ranked_distance;
  logic [CANDIDATES-1:0] ranked_valid;
  logic ranked_frozen;
  logic [CANDIDATES-1:0] least;
  logic [ROW_PTR_BITS-1:0] least_row;
  logic [ROW_PTR_BITS-1:0] allowed;
  logic free_row;

  // stage 1: sample the positions
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= '0;
      limit_frozen <= 1'b1;
    end else begin
      candidate_valid <= {1'b1, hold_valid, lane_busy};
      limit_frozen <= (queue_pending | run_write) & ~hold_valid;
    end
    for (int i = 0; i < N_LANES; i++) begin
      candidate_row[i] <= lane_cursor[i][WORD_BITS-1:2];
    end
    candidate_row[N_LANES] <= hold_start[POS_BITS-1:5];
    candidate_row[N_LANES+1] <= skim_pos[POS_BITS-1:5];
  end

  // stage 2: distance from the freed row
  // a lane cursor may step back to a row already freed, for instance to the
  // start word of its next run. such a row counts as distance zero and stops
  // the freeing, where its wrapped distance would let it pass.
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      distance[k] = candidate_row[k] - freed_row;
      if (distance[k] > ROW_PTR_BITS'(ROWS)) begin
        distance[k] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ranked_valid <= '0;
      ranked_frozen <= 1'b1;
    end else begin
      ranked_valid <= candidate_valid;
      ranked_frozen <= limit_frozen;
    end
    ranked_row <= candidate_row;
    ranked_distance <= distance;
  end

  // stage 3: the least distance gives the limit
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      least[k] = ranked_valid[k];
      for (int m = 0; m < CANDIDATES; m++) begin
        if (m < k && ranked_valid[m] && ranked_distance[m] <= ranked_distance[k]) begin
          least[k] = 1'b0;
        end
        if (m > k && ranked_valid[m] && ranked_distance[m] < ranked_distance[k]) begin
          least[k] = 1'b0;
        end
      end
    end
    least_row = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      least_row = least_row | ({ROW_PTR_BITS{least[k]}} & ranked_row[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_row <= '0;
    end else if (!ranked_frozen) begin
      limit_row <= least_row;
    end
  end

  // stage 4: free one row a cycle below the limit
  assign allowed = limit_row - freed_row;
  assign free_row = allowed != '0 && allowed <= ROW_PTR_BITS'(ROWS);

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_row <= '0;
      in_credit <= 1'b0;
    end else begin
      if (free_row) begin
        freed_row <= freed_row + 1'b1;
      end
      in_credit <= free_row;
    end
  end

  assign busy = freed_row != write_pos[POS_BITS-1:5];

endmodule
