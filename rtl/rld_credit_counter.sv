module rld_credit_counter #(
  parameter int STAGES = 1
) (
  input logic clk,
  input logic rst,
  input logic take_row,
  input logic take_entry,
  input logic pending,
  input logic in_credit,
  input logic in_token_credit,
  output logic room,
  output logic idle
);

  import rld_pkg::*;

  localparam logic [8:0] ROW_CREDITS = 9'(ROWS);
  localparam logic [4:0] ENTRY_CREDITS = 5'(PACKET_QUEUE_DEPTH);

  logic [STAGES-1:0] row_return;
  logic [STAGES-1:0] entry_return;
  logic [8:0] rows;
  logic [4:0] entries;
  logic [8:0] rows_needed;
  logic [4:0] entries_needed;

  // returns from the partition
  always_ff @(posedge clk) begin
    if (rst) begin
      row_return <= '0;
      entry_return <= '0;
    end else begin
      row_return[0] <= in_credit;
      entry_return[0] <= in_token_credit;
      for (int i = 1; i < STAGES; i++) begin
        row_return[i] <= row_return[i-1];
        entry_return[i] <= entry_return[i-1];
      end
    end
  end

  // free rows and packet-queue entries
  always_ff @(posedge clk) begin
    if (rst) begin
      rows <= ROW_CREDITS;
      entries <= ENTRY_CREDITS;
    end else begin
      if (row_return[STAGES-1] && !take_row) begin
        rows <= rows + 9'd1;
      end else if (take_row && !row_return[STAGES-1]) begin
        rows <= rows - 9'd1;
      end
      if (entry_return[STAGES-1] && !take_entry) begin
        entries <= entries + 5'd1;
      end else if (take_entry && !entry_return[STAGES-1]) begin
        entries <= entries - 5'd1;
      end
    end
  end

  // the beat held uncounted in the input register, the beat that may be
  // accepted while this result is registered and the beat it admits can each
  // take one row and one entry.
  assign rows_needed = 9'd2 + 9'(pending);
  assign entries_needed = 5'd2 + 5'(pending);
  assign room = (rows >= rows_needed) & (entries >= entries_needed);
  assign idle = (rows == ROW_CREDITS) & (entries == ENTRY_CREDITS);

endmodule
