module rld_lane
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run_valid,
  output logic run_ready,
  input  run_t run,
  output logic read_request,
  output logic [10:0] read_word,
  input  logic read_grant,
  input  logic read_data_valid,
  input  logic [63:0] read_data,
  output logic write_valid,
  output logic [11:0] write_index,
  output logic [63:0] write_data,
  input  logic write_grant,
  output logic busy,
  output logic [11:0] age_index,
  output logic [10:0] cursor
);

  localparam logic [2:0] PHASE_VALUE = 3'd0;
  localparam logic [2:0] PHASE_BASE = 3'd1;
  localparam logic [2:0] PHASE_BASE_VARINT = 3'd2;
  localparam logic [2:0] PHASE_BASE_VARINT_HIGH = 3'd3;
  localparam logic [2:0] PHASE_DELTA_VARINT = 3'd4;
  localparam logic [2:0] PHASE_DELTA_VARINT_HIGH = 3'd5;
  localparam logic [2:0] PHASE_DELTA_FIRST = 3'd6;
  localparam logic [2:0] PHASE_DELTA_STEP = 3'd7;

  // patch slot: an entry that spans two list words is read after its first word is stashed
  localparam logic [2:0] SLOT_EMPTY = 3'd0;
  localparam logic [2:0] SLOT_STASHING = 3'd1;
  localparam logic [2:0] SLOT_STASHED = 3'd2;
  localparam logic [2:0] SLOT_LOADING = 3'd3;
  localparam logic [2:0] SLOT_ENTRY = 3'd4;
  localparam logic [2:0] SLOT_SHIFTING = 3'd5;
  localparam logic [2:0] SLOT_READY = 3'd6;

  // held next run
  run_t next_run;
  logic next_valid;
  logic [1:0] next_age;
  logic next_prepared;
  logic next_started;
  logic capture;
  logic [6:0] next_patch_width;
  logic [6:0] next_entry_bits;
  logic [7:0] next_header_bits;

  assign capture = run_valid && run_ready;
  assign next_prepared = next_valid && (next_age == 2'd3);
  assign next_patch_width = decode_width(next_run.patch_width_code);
  assign next_entry_bits = closest_fixed_bits(7'(next_run.gap_or_delta_bytes) + next_patch_width);

  always_comb begin
    case (next_run.encoding)
      ENC_PATCHED_BASE: next_header_bits = {1'b0, next_run.base_bytes, 3'b000};
      ENC_DELTA: next_header_bits = {5'(next_run.base_bytes) + 5'(next_run.gap_or_delta_bytes), 3'b000};
      default: next_header_bits = 8'd0;
    endcase
  end

  // run preparation, stage 1: value width and packed value count
  logic [6:0] prep_width;
  logic [9:0] prep_count;

  always_ff @(posedge clk) begin
    case (next_run.encoding)
      ENC_SHORT_REPEAT: begin
        prep_width <= {4'(next_run.width_code[2:0]) + 4'd1, 3'b000};
        prep_count <= 10'd1;
      end
      ENC_DELTA: begin
        prep_width <= decode_width(next_run.width_code);
        if ((next_run.width_code != 5'd0) && (next_run.length_m1 >= 9'd2)) begin
          prep_count <= 10'(next_run.length_m1) - 10'd1;
        end else begin
          prep_count <= 10'd0;
        end
      end
      default: begin
        prep_width <= decode_width(next_run.width_code);
        prep_count <= 10'(next_run.length_m1) + 10'd1;
      end
    endcase
  end

  // run preparation, stage 2: data and patch list sizes
  logic [15:0] prep_packed_bits;
  logic [10:0] prep_patch_bits;

  always_ff @(posedge clk) begin
    prep_packed_bits <= 16'(prep_count) * 16'(prep_width);
    prep_patch_bits <= 11'(next_run.patch_count) * 11'(next_entry_bits);
  end

  // run preparation, stage 3: word positions
  logic [16:0] start_bit;
  logic [15:0] packed_bytes_bits;
  logic [16:0] packed_end_bit;
  logic [16:0] patch_first_bit;
  logic [10:0] patch_span;
  logic [10:0] prep_last_word;
  logic [10:0] prep_patch_first_word;
  logic [2:0] prep_patch_first_byte;
  logic [5:0] prep_patch_words;

  assign start_bit = {next_run.start, 3'b000};
  assign packed_bytes_bits = {prep_packed_bits[15:3] + 13'(prep_packed_bits[2:0] != 3'd0), 3'b000};
  assign packed_end_bit = start_bit + 17'(next_header_bits) + 17'(prep_packed_bits) - 17'd1;
  assign patch_first_bit = start_bit + 17'(next_header_bits) + 17'(packed_bytes_bits);
  assign patch_span = 11'(patch_first_bit[5:0]) + prep_patch_bits - 11'd1;

  always_ff @(posedge clk) begin
    prep_last_word <= packed_end_bit[16:6];
    prep_patch_first_word <= patch_first_bit[16:6];
    prep_patch_first_byte <= patch_first_bit[5:3];
    prep_patch_words <= (prep_patch_bits == 11'd0) ? 6'd0 : (6'(patch_span[10:6]) + 6'd1);
  end

  // current run
  logic cur_valid;
  logic [1:0] cur_encoding;
  logic cur_signed;
  logic [8:0] cur_length_m1;
  logic cur_has_packed;
  logic [6:0] cur_width;
  logic [3:0] cur_base_bytes;
  logic [3:0] cur_delta_bytes;
  logic [6:0] cur_entry_bits;
  logic [6:0] cur_patch_width;

  // sequencer state
  logic [2:0] phase;
  logic [8:0] value_count;
  logic [11:0] value_index;
  logic [5:0] data_offset;
  logic [5:0] patch_offset;
  logic [4:0] entries_left;
  logic [2:0] slot_state;

  // fetch state
  logic fetch_busy;
  logic fetch_on_next;
  logic [10:0] fetch_pointer;
  logic [10:0] fetch_last_word;
  logic [5:0] patch_words_left;
  logic [10:0] patch_pointer;
  logic read_patch;
  logic inflight_data;
  logic inflight_patch;

  // data word queue and patch list word
  logic [63:0] read_data_swapped;
  logic data_push;
  logic [1:0] data_pop;
  logic [63:0] data_head;
  logic [63:0] data_second;
  logic [2:0] data_count;
  logic patch_push;
  logic patch_pop;
  logic patch_flush;
  logic [63:0] patch_word;
  logic patch_word_valid;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_data_swapped[63 - 8 * b -: 8] = read_data[8 * b +: 8];
    end
  end

  assign data_push = read_data_valid && inflight_data;
  assign patch_push = read_data_valid && inflight_patch;

  rld_lane_queue #(.DEPTH(4)) u_data_queue (
    .clk(clk),
    .rst(rst),
    .push(data_push),
    .push_word(read_data_swapped),
    .pop_count(data_pop),
    .head_word(data_head),
    .second_word(data_second),
    .count(data_count)
  );

  always_ff @(posedge clk) begin
    if (rst || patch_flush) begin
      patch_word_valid <= 1'b0;
    end else if (patch_push) begin
      patch_word_valid <= 1'b1;
    end else if (patch_pop) begin
      patch_word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (patch_push) begin
      patch_word <= read_data_swapped;
    end
  end

  // compute stage registers
  logic stage_valid;
  logic [63:0] stage_raw;
  logic [11:0] stage_index;
  logic stage_is_output;
  logic stage_add_accumulator;
  logic stage_add_delta_base;
  logic stage_negate;
  logic stage_negate_by_delta_sign;
  logic stage_keep_sum;
  logic stage_varint_base;
  logic stage_varint_delta;
  logic stage_varint_high;
  logic stage_varint_zigzag;
  logic stage_patch_entry;
  logic stage_side_load;

  logic stall;
  logic patch_continuation;
  logic [12:0] slot_position;
  logic [63:0] side_value;

  // step selection
  logic is_value;
  logic is_base;
  logic is_varint;
  logic is_first;
  logic is_step;
  logic is_patched;
  logic is_delta;
  logic is_short_repeat;
  logic last_value;
  logic patch_pending;
  logic entry_crossing;
  logic take_stash;
  logic take_entry;
  logic take_shift;
  logic patch_step;
  logic slot_hit;
  logic patch_apply;
  logic patch_clear;
  logic varint_high;
  logic varint_delta;
  logic [3:0] varint_total;
  logic varint_more;
  logic [3:0] varint_bytes;
  logic data_final;
  logic data_step;
  logic output_kind;

  assign is_patched = cur_encoding == ENC_PATCHED_BASE;
  assign is_delta = cur_encoding == ENC_DELTA;
  assign is_short_repeat = cur_encoding == ENC_SHORT_REPEAT;
  assign is_value = phase == PHASE_VALUE;
  assign is_base = phase == PHASE_BASE;
  assign is_varint = (phase >= PHASE_BASE_VARINT) && (phase <= PHASE_DELTA_VARINT_HIGH);
  assign is_first = phase == PHASE_DELTA_FIRST;
  assign is_step = phase == PHASE_DELTA_STEP;
  assign last_value = value_count == cur_length_m1;

  assign patch_pending = is_patched && is_value && (entries_left != 5'd0 || slot_state != SLOT_EMPTY);
  assign entry_crossing = ({1'b0, patch_offset} + cur_entry_bits) > 7'd64;
  assign take_stash = patch_pending && (slot_state == SLOT_EMPTY) && entry_crossing;
  assign take_entry = patch_pending && (((slot_state == SLOT_EMPTY) && !entry_crossing) || (slot_state == SLOT_STASHED));
  assign take_shift = patch_pending && (slot_state == SLOT_ENTRY);
  assign patch_step = take_stash || take_entry || take_shift;
  assign slot_hit = slot_position == {4'd0, value_count};
  assign patch_apply = (slot_state == SLOT_READY) && slot_hit;
  assign patch_clear = (slot_state == SLOT_EMPTY) || (slot_state == SLOT_READY) || ((slot_state == SLOT_SHIFTING) && !slot_hit);

  assign varint_high = (phase == PHASE_BASE_VARINT_HIGH) || (phase == PHASE_DELTA_VARINT_HIGH);
  assign varint_delta = (phase == PHASE_DELTA_VARINT) || (phase == PHASE_DELTA_VARINT_HIGH);
  assign varint_total = varint_delta ? cur_delta_bytes : cur_base_bytes;
  assign varint_more = varint_total > 4'd8;
  assign varint_bytes = varint_high ? (varint_total - 4'd8) : (varint_more ? 4'd8 : varint_total);

  assign data_step = !patch_step && (is_value || is_base || is_varint);
  assign output_kind = !patch_step && (is_value || is_first || is_step);
  assign data_final = (is_value && last_value)
                   || (is_varint && varint_delta && !cur_has_packed && (varint_high || !varint_more));

  // step sizes in bits: extracted, needed from the window, and consumed
  logic [6:0] extract_bits;
  logic [6:0] need_bits;
  logic [6:0] advance_bits;
  logic [6:0] base_bits;
  logic [7:0] shift_reach;
  logic [6:0] shift_bits;

  assign base_bits = {cur_base_bytes[3:0], 3'b000};
  assign shift_reach = 8'(cur_patch_width) + 8'(cur_width);
  assign shift_bits = (shift_reach > 8'd64) ? 7'd64 : shift_reach[6:0];

  always_comb begin
    if (take_stash) begin
      extract_bits = 7'd64;
      need_bits = 7'd0;
      advance_bits = 7'd0;
    end else if (take_entry) begin
      extract_bits = cur_entry_bits;
      need_bits = 7'd0;
      advance_bits = cur_entry_bits;
    end else if (take_shift) begin
      extract_bits = shift_bits;
      need_bits = 7'd0;
      advance_bits = 7'd0;
    end else if (is_base) begin
      extract_bits = base_bits;
      need_bits = base_bits;
      advance_bits = base_bits;
    end else if (is_varint) begin
      extract_bits = 7'd64;
      need_bits = {varint_bytes, 3'b000};
      advance_bits = {varint_bytes, 3'b000};
    end else begin
      extract_bits = cur_width;
      need_bits = cur_width;
      advance_bits = (is_short_repeat && !last_value) ? 7'd0 : cur_width;
    end
  end

  logic [5:0] offset;
  logic [6:0] reach;
  logic [6:0] stop;
  logic need_two;

  always_comb begin
    if (take_stash) begin
      offset = 6'd0;
    end else if (take_entry) begin
      offset = patch_offset;
    end else begin
      offset = data_offset;
    end
  end

  assign reach = {1'b0, offset} + need_bits;
  assign stop = {1'b0, offset} + advance_bits;
  assign need_two = reach > 7'd64;

  // issue
  logic data_ready;
  logic step_possible;
  logic issue;
  logic output_step;
  logic run_end;
  logic promote;

  assign data_ready = need_two ? (data_count >= 3'd2) : (data_count != 3'd0);

  always_comb begin
    if (take_stash || take_entry) begin
      step_possible = patch_word_valid;
    end else if (take_shift) begin
      step_possible = 1'b1;
    end else if (is_patched && is_value) begin
      step_possible = patch_clear && data_ready;
    end else if (data_step) begin
      step_possible = data_ready;
    end else begin
      step_possible = 1'b1;
    end
  end

  assign issue = cur_valid && !stall && step_possible;
  assign output_step = issue && output_kind;
  assign run_end = output_step && last_value;
  assign promote = next_prepared && (!cur_valid || run_end);

  // the last step of a run also drops the rest of its final word
  always_comb begin
    data_pop = 2'd0;
    if (issue && data_step) begin
      if (data_final) begin
        data_pop = need_two ? 2'd2 : 2'd1;
      end else begin
        data_pop = {1'b0, stop[6]};
      end
    end
  end

  assign patch_pop = issue && (take_stash || (take_entry && (slot_state == SLOT_EMPTY) && stop[6]));
  assign patch_flush = run_end || promote;

  // extraction
  logic [127:0] window;
  logic [6:0] shift;
  logic [63:0] field;
  logic [63:0] extract_mask;
  logic [63:0] masked;
  logic [63:0] sign_mask;
  logic [63:0] varint_field;
  logic [63:0] raw;

  always_comb begin
    if (take_stash || (take_entry && (slot_state == SLOT_EMPTY))) begin
      window = {patch_word, 64'd0};
    end else if (take_entry) begin
      window = {side_value, patch_word};
    end else if (take_shift) begin
      window = {side_value, 64'd0};
    end else begin
      window = {data_head, data_second};
    end
  end

  assign shift = take_shift ? (7'd64 - cur_width) : (7'd0 - {1'b0, offset} - extract_bits);

  rld_lane_funnel u_funnel (
    .window(window),
    .shift(shift),
    .field(field)
  );

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      extract_mask[k] = (extract_bits == 7'd64) || (7'(k) < extract_bits);
      sign_mask[k] = 1'b0;
    end
    for (int b = 1; b <= 8; b++) begin
      sign_mask[8 * b - 1] = cur_base_bytes == 4'(b);
    end
  end

  assign masked = field & extract_mask;

  // varint bytes come out of the funnel first byte on top
  always_comb begin
    varint_field = 64'd0;
    if (varint_high) begin
      varint_field[62:56] = field[62:56];
      varint_field[63] = (varint_bytes >= 4'd2) && field[48];
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (4'(k) < varint_bytes) begin
          varint_field[7 * k +: 7] = field[56 - 8 * k +: 7];
        end
      end
    end
  end

  always_comb begin
    if (patch_step) begin
      raw = masked;
    end else if (is_base) begin
      raw = masked & ~sign_mask;
    end else if (is_varint) begin
      raw = varint_field;
    end else if (is_value && is_patched) begin
      raw = masked | (patch_apply ? side_value : 64'd0);
    end else if (is_value && !is_delta && cur_signed) begin
      raw = {1'b0, masked[63:1]} ^ {64{masked[0]}};
    end else if (is_value) begin
      raw = masked;
    end else begin
      raw = 64'd0;
    end
  end

  // sequencer registers
  logic side_committed;

  assign side_committed = stage_valid && !stall && stage_side_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      slot_state <= SLOT_EMPTY;
    end else begin
      if (promote) begin
        cur_valid <= 1'b1;
      end else if (run_end) begin
        cur_valid <= 1'b0;
      end

      if (promote || run_end) begin
        slot_state <= SLOT_EMPTY;
      end else if (issue && take_stash) begin
        slot_state <= SLOT_STASHING;
      end else if (issue && take_entry) begin
        slot_state <= SLOT_LOADING;
      end else if (issue && take_shift) begin
        slot_state <= SLOT_SHIFTING;
      end else if (output_step && is_patched && patch_apply) begin
        slot_state <= SLOT_EMPTY;
      end else if (stage_valid && !stall && stage_patch_entry && (slot_state == SLOT_LOADING)) begin
        slot_state <= patch_continuation ? SLOT_EMPTY : SLOT_ENTRY;
      end else if (side_committed && (slot_state == SLOT_STASHING)) begin
        slot_state <= SLOT_STASHED;
      end else if (side_committed && (slot_state == SLOT_SHIFTING)) begin
        slot_state <= SLOT_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      cur_encoding <= next_run.encoding;
      cur_signed <= next_run.is_signed;
      cur_length_m1 <= next_run.length_m1;
      cur_has_packed <= (next_run.width_code != 5'd0) && (next_run.length_m1 >= 9'd2);
      cur_width <= prep_width;
      cur_base_bytes <= next_run.base_bytes;
      cur_delta_bytes <= next_run.gap_or_delta_bytes;
      cur_entry_bits <= next_entry_bits;
      cur_patch_width <= next_patch_width;
      value_count <= 9'd0;
      value_index <= next_run.first_index;
      data_offset <= {next_run.start[2:0], 3'b000};
      patch_offset <= {prep_patch_first_byte, 3'b000};
      entries_left <= (next_run.encoding == ENC_PATCHED_BASE) ? next_run.patch_count : 5'd0;
      case (next_run.encoding)
        ENC_PATCHED_BASE: phase <= PHASE_BASE;
        ENC_DELTA: phase <= PHASE_BASE_VARINT;
        default: phase <= PHASE_VALUE;
      endcase
    end else if (issue) begin
      if (output_kind) begin
        value_count <= value_count + 9'd1;
        value_index <= value_index + 12'd1;
      end
      if (data_step) begin
        data_offset <= stop[5:0];
      end
      if (take_entry) begin
        patch_offset <= stop[5:0];
        entries_left <= entries_left - 5'd1;
      end
      case (phase)
        PHASE_BASE: phase <= PHASE_VALUE;
        PHASE_BASE_VARINT: phase <= varint_more ? PHASE_BASE_VARINT_HIGH : PHASE_DELTA_VARINT;
        PHASE_BASE_VARINT_HIGH: phase <= PHASE_DELTA_VARINT;
        PHASE_DELTA_VARINT: phase <= varint_more ? PHASE_DELTA_VARINT_HIGH : PHASE_DELTA_FIRST;
        PHASE_DELTA_VARINT_HIGH: phase <= PHASE_DELTA_FIRST;
        PHASE_DELTA_FIRST: phase <= PHASE_DELTA_STEP;
        PHASE_DELTA_STEP: phase <= cur_has_packed ? PHASE_VALUE : PHASE_DELTA_STEP;
        default: phase <= PHASE_VALUE;
      endcase
    end
  end

  // compute stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (!stall) begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage_raw <= raw;
      stage_index <= value_index;
      stage_is_output <= output_kind;
      stage_add_accumulator <= output_kind && (is_patched || is_delta);
      stage_add_delta_base <= is_step;
      stage_negate <= is_base && ((masked & sign_mask) != 64'd0);
      stage_negate_by_delta_sign <= output_kind && is_value && is_delta;
      stage_keep_sum <= is_base || (output_kind && is_delta && !is_first);
      stage_varint_base <= is_varint && !varint_delta;
      stage_varint_delta <= is_varint && varint_delta;
      stage_varint_high <= varint_high;
      stage_varint_zigzag <= (varint_delta || cur_signed) && (varint_high || !varint_more);
      stage_patch_entry <= take_entry;
      stage_side_load <= take_stash || take_shift;
    end
  end

  // the patch width is read from the current run: a patch entry step is
  // never the last step of its run, so the run is still current here
  rld_lane_compute u_compute (
    .clk(clk),
    .rst(rst),
    .step_valid(stage_valid),
    .step_raw(stage_raw),
    .step_index(stage_index),
    .step_is_output(stage_is_output),
    .step_add_accumulator(stage_add_accumulator),
    .step_add_delta_base(stage_add_delta_base),
    .step_negate(stage_negate),
    .step_negate_by_delta_sign(stage_negate_by_delta_sign),
    .step_keep_sum(stage_keep_sum),
    .step_varint_base(stage_varint_base),
    .step_varint_delta(stage_varint_delta),
    .step_varint_high(stage_varint_high),
    .step_varint_zigzag(stage_varint_zigzag),
    .step_patch_entry(stage_patch_entry),
    .step_side_load(stage_side_load),
    .patch_width(cur_patch_width),
    .patch_restart(patch_flush),
    .stall(stall),
    .patch_continuation(patch_continuation),
    .slot_position(slot_position),
    .side_value(side_value),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .write_grant(write_grant)
  );

  // run intake
  logic next_valid_next;

  assign next_valid_next = capture || (next_valid && !promote);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      run_ready <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      run_ready <= !next_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      next_run <= run;
      next_age <= 2'd0;
    end else if (next_age != 2'd3) begin
      next_age <= next_age + 2'd1;
    end
  end

  // data fetch
  logic data_grant;
  logic patch_grant;
  logic data_granted_last;
  logic load_next;
  logic fetch_busy_next;
  logic [10:0] fetch_pointer_next;
  logic [5:0] patch_words_left_next;
  logic [10:0] patch_pointer_next;

  assign data_grant = read_request && read_grant && !read_patch;
  assign patch_grant = read_request && read_grant && read_patch;
  assign data_granted_last = data_grant && (fetch_pointer == fetch_last_word);

  // the current run's words are all requested before it ends, so a run that
  // is promoted before its fetch started is loaded in that same cycle
  assign load_next = (!fetch_busy || data_granted_last) && next_prepared && !next_started;

  always_comb begin
    fetch_busy_next = fetch_busy;
    fetch_pointer_next = fetch_pointer;
    if (load_next) begin
      fetch_busy_next = 1'b1;
      fetch_pointer_next = next_run.start[13:3];
    end else if (data_granted_last) begin
      fetch_busy_next = 1'b0;
    end else if (data_grant) begin
      fetch_pointer_next = fetch_pointer + 11'd1;
    end
  end

  always_comb begin
    patch_words_left_next = patch_words_left;
    patch_pointer_next = patch_pointer;
    if (promote) begin
      patch_words_left_next = (next_run.encoding == ENC_PATCHED_BASE) ? prep_patch_words : 6'd0;
      patch_pointer_next = prep_patch_first_word;
    end else if (run_end) begin
      patch_words_left_next = 6'd0;
    end else if (patch_grant) begin
      patch_words_left_next = patch_words_left - 6'd1;
      patch_pointer_next = patch_pointer + 11'd1;
    end
  end

  // request the next word while there is room for it; a word is reserved
  // from its grant until it leaves the queue
  logic [2:0] data_reserved;
  logic [2:0] data_reserved_granted;
  logic patch_reserved_next;
  logic data_want;
  logic patch_want;

  assign data_reserved_granted = data_reserved + 3'(data_grant);
  assign patch_reserved_next = !patch_flush && (patch_push || (patch_word_valid && !patch_pop) || patch_grant);
  assign data_want = fetch_busy_next && ((data_reserved_granted <= 3'd3) || (data_pop != 2'd0));
  assign patch_want = (patch_words_left_next != 6'd0) && !patch_reserved_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_busy <= 1'b0;
      fetch_on_next <= 1'b0;
      data_reserved <= 3'd0;
      patch_words_left <= 6'd0;
      read_request <= 1'b0;
      inflight_data <= 1'b0;
      inflight_patch <= 1'b0;
      next_started <= 1'b0;
    end else begin
      fetch_busy <= fetch_busy_next;
      data_reserved <= data_reserved_granted - 3'(data_pop);
      patch_words_left <= patch_words_left_next;
      read_request <= data_want || patch_want;
      inflight_data <= data_grant;
      inflight_patch <= patch_grant && !patch_flush;

      if (promote) begin
        fetch_on_next <= 1'b0;
      end else if (load_next) begin
        fetch_on_next <= 1'b1;
      end

      if (capture || promote) begin
        next_started <= 1'b0;
      end else if (load_next) begin
        next_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pointer <= 11'd0;
    end else begin
      fetch_pointer <= fetch_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    patch_pointer <= patch_pointer_next;
    read_patch <= patch_want;
    read_word <= patch_want ? patch_pointer_next : fetch_pointer_next;
    if (load_next) begin
      fetch_last_word <= prep_last_word;
    end
  end

  // arbitration and row freeing state
  assign busy = write_valid || stage_valid || cur_valid || next_valid;

  // age is given by the oldest value not yet written, which never lies behind the read index
  always_comb begin
    if (write_valid) begin
      age_index = write_index;
    end else if (stage_valid) begin
      age_index = stage_index;
    end else if (cur_valid) begin
      age_index = value_index;
    end else if (next_valid) begin
      age_index = next_run.first_index;
    end else begin
      age_index = 12'd0;
    end
  end

  always_comb begin
    if (fetch_busy && !fetch_on_next) begin
      cursor = fetch_pointer;
    end else if (patch_words_left != 6'd0) begin
      cursor = patch_pointer;
    end else if (next_valid && fetch_busy) begin
      cursor = fetch_pointer;
    end else if (next_valid) begin
      cursor = next_run.start[13:3];
    end else begin
      cursor = fetch_pointer;
    end
  end

endmodule
