module rld_lane_compute (
  input  logic clk,
  input  logic rst,
  // one step from the extract stage
  input  logic step_valid,
  input  logic [63:0] step_raw,
  input  logic [11:0] step_index,
  input  logic step_is_output,
  input  logic step_add_accumulator,
  input  logic step_add_delta_base,
  input  logic step_negate,
  input  logic step_negate_by_delta_sign,
  input  logic step_keep_sum,
  input  logic step_varint_base,
  input  logic step_varint_delta,
  input  logic step_varint_high,
  input  logic step_varint_zigzag,
  input  logic step_patch_entry,
  input  logic step_side_load,
  input  logic [6:0] patch_width,
  input  logic patch_restart,
  output logic stall,
  output logic patch_continuation,
  // patch slot
  output logic [12:0] slot_position,
  output logic [63:0] side_value,
  // reorder write
  output logic write_valid,
  output logic [11:0] write_index,
  output logic [63:0] write_data,
  input  logic write_grant
);

  logic commit;
  logic [63:0] accumulator;
  logic [63:0] delta_base;
  logic skid_valid;
  logic [63:0] skid_data;
  logic [11:0] skid_index;

  assign stall = skid_valid;
  assign commit = step_valid && !skid_valid;

  // the side value holds the delta base of a delta run and the patch slot of a
  // patched-base run; steps reach this stage in run order, so the two never overlap
  assign delta_base = side_value;

  // adder
  logic [63:0] left;
  logic [63:0] right;
  logic negate;
  logic [63:0] sum;

  assign left = step_add_accumulator ? accumulator : 64'd0;
  assign right = step_add_delta_base ? delta_base : step_raw;
  assign negate = step_negate || (step_negate_by_delta_sign && delta_base[63]);
  assign sum = left + (right ^ {64{negate}}) + 64'(negate);

  // varint assembly
  logic [63:0] varint_joined;
  logic [63:0] varint_value;

  assign varint_joined = (step_varint_high ? (step_varint_delta ? delta_base : accumulator) : 64'd0) | step_raw;
  assign varint_value = step_varint_zigzag ? ({1'b0, varint_joined[63:1]} ^ {64{varint_joined[0]}}) : varint_joined;

  // patch entry gap
  logic [7:0] gap;
  logic [70:0] gap_source;
  logic [38:0] gap_level5;
  logic [22:0] gap_level4;
  logic [14:0] gap_level3;
  logic [10:0] gap_level2;
  logic [8:0] gap_level1;

  assign gap_source = {7'd0, step_raw};

  always_comb begin
    for (int k = 0; k < 39; k++) begin
      gap_level5[k] = patch_width[5] ? gap_source[k + 32] : gap_source[k];
    end
    for (int k = 0; k < 23; k++) begin
      gap_level4[k] = patch_width[4] ? gap_level5[k + 16] : gap_level5[k];
    end
    for (int k = 0; k < 15; k++) begin
      gap_level3[k] = patch_width[3] ? gap_level4[k + 8] : gap_level4[k];
    end
    for (int k = 0; k < 11; k++) begin
      gap_level2[k] = patch_width[2] ? gap_level3[k + 4] : gap_level3[k];
    end
    for (int k = 0; k < 9; k++) begin
      gap_level1[k] = patch_width[1] ? gap_level2[k + 2] : gap_level2[k];
    end
    for (int k = 0; k < 8; k++) begin
      gap[k] = patch_width[0] ? gap_level1[k + 1] : gap_level1[k];
    end
  end

  // a gap of 255 with a zero patch only moves the position on
  logic [63:0] patch_mask;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      patch_mask[k] = 7'(k) < patch_width;
    end
  end

  assign patch_continuation = (gap == 8'd255) && ((step_raw & patch_mask) == 64'd0);

  always_ff @(posedge clk) begin
    if (commit && step_keep_sum) begin
      accumulator <= sum;
    end else if (commit && step_varint_base) begin
      accumulator <= varint_value;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && step_varint_delta) begin
      side_value <= varint_value;
    end else if (commit && (step_patch_entry || step_side_load)) begin
      side_value <= step_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || patch_restart) begin
      slot_position <= '0;
    end else if (commit && step_patch_entry) begin
      slot_position <= slot_position + {5'd0, gap};
    end
  end

  // output register and skid
  logic produce;

  assign produce = commit && step_is_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (write_grant) begin
        skid_valid <= 1'b0;
      end
    end else if (produce) begin
      if (write_valid && !write_grant) begin
        skid_valid <= 1'b1;
      end else begin
        write_valid <= 1'b1;
      end
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (write_grant) begin
        write_data <= skid_data;
        write_index <= skid_index;
      end
    end else if (produce) begin
      if (write_valid && !write_grant) begin
        skid_data <= sum;
        skid_index <= step_index;
      end else begin
        write_data <= sum;
        write_index <= step_index;
      end
    end
  end

endmodule
