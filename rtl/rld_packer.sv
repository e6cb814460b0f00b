module rld_packer (
  input logic clk,
  input logic rst,
  input logic head_valid,
  input logic [1:0] head_count,
  input logic [127:0] head_data,
  input logic head_last,
  input logic head_error,
  input logic head_config,
  input logic stored_valid,
  input logic [1:0] stored_count,
  input logic stored_config,
  output logic pop,
  input logic drained,
  output logic config_apply,
  output logic [7:0] config_byte,
  output logic beat_valid,
  output logic [511:0] beat_data,
  output logic [7:0] beat_keep,
  output logic beat_last,
  output logic beat_error,
  input logic beat_take,
  output logic held
);

  logic [63:0] build_data [8];
  logic [3:0] build_count;
  logic build_closed;
  logic build_last;
  logic build_error;
  logic offset;

  logic full;
  logic end_only;
  logic more_values;
  logic consume;
  logic seal;
  logic [2:0] base;
  logic [1:0] available;
  logic [1:0] take;
  logic all_taken;
  logic [3:0] new_count;
  logic closes;
  logic [63:0] first_value;
  logic [63:0] second_value;

  // a beat of eight values stays open until the next item shows whether its
  // packet ends there, so that an end sent alone as out_count 0 with out_last
  // marks that beat instead of adding an empty one. the next item is looked
  // at in the queue's storage only, to keep the bypass off the grant path.
  always_comb begin
    full = (build_count == 4'd8) & ~build_closed;
    end_only = (head_count == 2'd0) & head_last & ~offset;
    more_values = stored_valid & ~stored_config & (offset | (stored_count != 2'd0));
    beat_valid = build_closed | (full & more_values);
    seal = head_valid & ~head_config & full & end_only;
    base = (build_closed | full) ? 3'd0 : build_count[2:0];
    available = offset ? 2'd1 : head_count;
    take = (available == 2'd2 && base == 3'd7) ? 2'd1 : available;
    all_taken = (take == available);
    new_count = {1'b0, base} + {2'b00, take};
    closes = all_taken & head_last;
    consume = head_valid & ~head_config & ((~build_closed & ~full) | beat_take);
    first_value = offset ? head_data[127:64] : head_data[63:0];
    second_value = head_data[127:64];
  end

  // a configuration item waits until every earlier beat of its stream has
  // left on the egress, so that its clears and enables fall between packets.
  assign config_apply = head_valid & head_config & (build_count == 4'd0) & ~build_closed & drained;
  assign config_byte = head_data[7:0];
  assign pop = (consume & all_taken) | seal | config_apply;

  // beat under construction
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (consume && base == 3'(k)) begin
        build_data[k] <= first_value;
      end else if (consume && take == 2'd2 && base == 3'(k - 1)) begin
        build_data[k] <= second_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_count <= 4'd0;
      build_closed <= 1'b0;
      build_last <= 1'b0;
      build_error <= 1'b0;
      offset <= 1'b0;
    end else if (seal) begin
      build_closed <= 1'b1;
      build_last <= 1'b1;
      build_error <= head_error;
    end else if (consume) begin
      build_count <= new_count;
      build_closed <= closes;
      build_last <= closes;
      build_error <= head_error & closes;
      offset <= ~all_taken;
    end else if (beat_take) begin
      build_count <= 4'd0;
      build_closed <= 1'b0;
      build_last <= 1'b0;
      build_error <= 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_data[64*k +: 64] = build_data[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_keep[k] = (build_count > 4'(k));
    end
  end

  assign beat_last = build_last;
  assign beat_error = build_error;
  assign held = (build_count != 4'd0) | build_closed;

endmodule
