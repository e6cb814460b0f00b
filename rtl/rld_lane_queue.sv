module rld_lane_queue #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [63:0] push_word,
  input  logic [1:0] pop_count,
  output logic [63:0] head_word,
  output logic [63:0] second_word,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] second;

  assign second = head + POINTER_BITS'(1);
  assign head_word = entries[head];
  assign second_word = entries[second];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(pop_count);
      if (push) begin
        tail <= tail + POINTER_BITS'(1);
      end
      count <= count + ($bits(count))'(push) - ($bits(count))'(pop_count);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= push_word;
    end
  end

endmodule
