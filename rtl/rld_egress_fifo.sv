module rld_egress_fifo #(
  parameter int WIDTH = 133,
  parameter int DEPTH = 8
) (
  input logic clk,
  input logic rst,
  input logic push,
  input logic [WIDTH-1:0] push_item,
  output logic head_valid,
  output logic [WIDTH-1:0] head_item,
  input logic pop,
  output logic stored_valid,
  output logic [WIDTH-1:0] stored_item,
  output logic held
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [POINTER_BITS:0] count;
  logic empty;
  logic [WIDTH-1:0] oldest;

  // an item arriving at an empty queue is offered at once. it is written all
  // the same, and both pointers pass it when it is taken, so that the write
  // enables do not wait for the packer's decision.
  assign empty = (count == '0);
  assign head_valid = ~empty | push;
  assign head_item = empty ? push_item : oldest;

  // the read pointer is one-hot, to keep a decoder off the packer's path
  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // oldest stored item, without the bypass
  assign stored_valid = ~empty;
  assign stored_item = oldest;
  assign held = ~empty;

endmodule
