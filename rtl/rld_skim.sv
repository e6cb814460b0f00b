module rld_skim
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // packet-queue entry at the skim pointer
  input  logic pq_valid,
  input  logic pq_is_token,
  input  logic [POS_BITS-1:0] pq_end_pos,
  input  logic [POS_BITS-1:0] pq_next_start,
  input  logic [7:0] pq_config,
  output logic pq_complete,
  output logic [IDX_BITS-1:0] pq_complete_index,
  output logic pq_complete_error,

  // buffer fill
  input  logic [POS_BITS-1:0] write_pos,

  // bank fetch
  output logic fetch_request,
  output logic [WORD_BITS-1:0] fetch_word,
  input  logic fetch_grant,
  input  logic fetch_data_valid,
  input  logic [255:0] fetch_data,

  // run queue
  output logic run_write,
  output run_t run_entry,
  input  logic run_queue_full,

  // row freeing
  output logic [POS_BITS-1:0] skim_pos
);

  typedef enum logic [2:0] {
    WALK,
    SCAN,
    SIZE,
    PRODUCT,
    TOTAL,
    COMMIT,
    SKIP
  } state_t;

  state_t state;
  logic [POS_BITS-1:0] pos;
  logic [5:0] offset;
  logic [5:0] cursor;
  logic [4:0] scan_index;
  logic second_varint;
  run_t header;
  logic [IDX_BITS-1:0] value_index;
  logic sign_mode;
  logic out_valid;
  run_t out_entry;

  state_t next_state;
  logic [POS_BITS-1:0] next_pos;
  logic [5:0] next_offset;
  logic [5:0] next_cursor;
  logic [4:0] next_scan_index;
  logic next_second_varint;
  run_t next_header;
  logic [IDX_BITS-1:0] next_value_index;
  logic next_sign_mode;
  logic emit;
  run_t emit_entry;
  logic complete;
  logic complete_error;
  logic restart;
  logic fault;
  logic flush;
  logic [WORD_BITS-1:0] flush_word;

  // window
  logic [7:0] cursor_byte;
  logic [7:0] next_byte;
  logic [6:0] valid_bytes;
  logic [WORD_BITS-1:0] base_word;
  logic cursor_valid;
  logic next_valid;
  logic [5:0] settled_offset;
  logic [5:0] settled_cursor;

  // limits
  logic end_known;
  logic token_ready;
  logic [POS_BITS-6:0] pos_row_plus_one;
  logic [4:0] available_small;
  logic [4:0] to_end_small;
  logic at_end;
  logic out_free;

  // short headers
  logic header_short;
  logic header_single;
  logic [3:0] fast_total;
  logic [3:0] fast_length;
  logic [POS_BITS-1:0] pos_plus_one;
  logic [POS_BITS-1:0] pos_plus_two;
  logic [4:0] fast_pos_low;
  logic [POS_BITS-5:0] pos_upper_plus_one;
  logic [POS_BITS-1:0] fast_pos;
  logic [4:0] fast_index_low;
  logic [IDX_BITS-5:0] index_upper_plus_one;
  logic [IDX_BITS-1:0] fast_index;
  run_t fast_entry;

  // long headers
  logic [6:0] patch_field_bits;
  logic scan_inside [2];
  logic scan_valid [2];
  logic [7:0] scan_byte [2];
  logic scan_phase;
  logic [3:0] scan_first;
  logic [3:0] scan_second;
  logic scan_stop;
  logic scan_done;
  logic scan_fault;
  logic [1:0] scan_consumed;
  logic [12:0] total_bytes;
  logic commit_crosses;
  logic commit_ready;
  logic [POS_BITS-1:0] commit_end;
  logic end_seen;
  logic [POS_BITS-1:0] end_ahead;
  logic [POS_BITS-1:0] fill_ahead;
  logic [12:0] commit_offset;
  logic commit_keep;
  run_t commit_entry;
  logic [POS_BITS-1:0] restart_distance;
  logic restart_inside;
  logic restart_keep;
  logic [5:0] restart_offset;

  // distance from a position to a limit ahead of it, saturated at 31
  // the upper bits are compared for equality against the precomputed
  // position, so that no full subtraction lies on the walk path.
  function automatic logic [4:0] small_distance(input logic [POS_BITS-1:0] limit, input logic [POS_BITS-1:0] position,
                                                input logic [POS_BITS-6:0] position_row_plus_one);
    logic [5:0] low;
    logic near;
    low = {1'b0, limit[4:0]} - {1'b0, position[4:0]};
    near = limit[POS_BITS-1:5] == (low[5] ? position_row_plus_one : position[POS_BITS-1:5]);
    return near ? low[4:0] : 5'd31;
  endfunction

  // bytes of one direct value
  function automatic logic [3:0] value_bytes(input logic [4:0] code);
    return 4'((decode_width(code) + 7'd7) >> 3);
  endfunction

  rld_skim_window u_window (
    .clk(clk),
    .rst(rst),
    .advance(offset[5]),
    .flush(flush),
    .flush_word(flush_word),
    .hold(state == SKIP),
    .write_pos(write_pos),
    .cursor(cursor),
    .cursor_byte(cursor_byte),
    .next_byte(next_byte),
    .valid_bytes(valid_bytes),
    .base_word(base_word),
    .fetch_request(fetch_request),
    .fetch_word(fetch_word),
    .fetch_grant(fetch_grant),
    .fetch_data_valid(fetch_data_valid),
    .fetch_data(fetch_data)
  );

  rld_skim_size u_size (
    .clk(clk),
    .rst(rst),
    .encoding(header.encoding),
    .width_code(header.width_code),
    .length_m1(header.length_m1),
    .base_bytes(header.base_bytes),
    .gap_or_delta_bytes(header.gap_or_delta_bytes),
    .patch_width_code(header.patch_width_code),
    .patch_count(header.patch_count),
    .header_pos(pos),
    .total_bytes(total_bytes),
    .end_pos(commit_end)
  );

  // the window drops its lower half once the offset reaches the upper one,
  // so every offset below is taken after that move.
  assign settled_offset = {1'b0, offset[4:0]};
  assign settled_cursor = cursor - {offset[5], 5'd0};

  assign cursor_valid = {1'b0, cursor} < valid_bytes;
  assign next_valid = {1'b0, cursor} + 7'd1 < valid_bytes;

  // limits from the position
  // an entry just completed still shows for one cycle, so it is ignored then.
  assign end_known = pq_valid && !pq_is_token && !pq_complete;
  assign token_ready = pq_valid && pq_is_token && !pq_complete;
  assign pos_row_plus_one = pos[POS_BITS-1:5] + 9'd1;
  assign available_small = small_distance(write_pos, pos, pos_row_plus_one);
  assign to_end_small = small_distance(pq_end_pos, pos, pos_row_plus_one);
  assign at_end = end_known && pq_end_pos == pos;
  assign out_free = !out_valid || !run_queue_full;

  // short repeat and single-value direct headers
  assign header_short = cursor_byte[7:6] == ENC_SHORT_REPEAT;
  assign header_single = cursor_byte[7:6] == ENC_DIRECT && !cursor_byte[0] && next_byte == 8'd0;
  assign fast_total = header_short ? 4'd2 + {1'b0, cursor_byte[5:3]} : 4'd2 + value_bytes(cursor_byte[5:1]);
  assign fast_length = header_short ? 4'd3 + {1'b0, cursor_byte[2:0]} : 4'd1;
  assign pos_plus_one = pos + POS_BITS'(1);
  assign pos_plus_two = pos + POS_BITS'(2);

  // the short-run sums add a small byte or value count to the low bits and
  // pick the precomputed upper bits by the carry, to keep the walk in one cycle.
  assign fast_pos_low = {1'b0, pos[3:0]} + {1'b0, fast_total};
  assign pos_upper_plus_one = pos[POS_BITS-1:4] + 10'd1;
  assign fast_pos = {fast_pos_low[4] ? pos_upper_plus_one : pos[POS_BITS-1:4], fast_pos_low[3:0]};
  assign fast_index_low = {1'b0, value_index[3:0]} + {1'b0, fast_length};
  assign index_upper_plus_one = value_index[IDX_BITS-1:4] + 8'd1;
  assign fast_index = {fast_index_low[4] ? index_upper_plus_one : value_index[IDX_BITS-1:4], fast_index_low[3:0]};

  always_comb begin
    fast_entry = '0;
    fast_entry.encoding = cursor_byte[7:6];
    fast_entry.width_code = header_short ? {2'b00, cursor_byte[5:3]} : cursor_byte[5:1];
    fast_entry.length_m1 = header_short ? {6'd0, cursor_byte[2:0]} + 9'd2 : 9'd0;
    fast_entry.first_index = value_index;
    fast_entry.is_signed = sign_mode;
    fast_entry.start = header_short ? pos_plus_one : pos_plus_two;
  end

  // patched base widths
  assign patch_field_bits = {4'd0, next_byte[7:5]} + 7'd1 + decode_width(cursor_byte[4:0]);

  // delta varints, up to two bytes a cycle
  assign scan_byte[0] = cursor_byte;
  assign scan_byte[1] = next_byte;
  assign scan_valid[0] = cursor_valid;
  assign scan_valid[1] = next_valid;
  assign scan_inside[0] = !end_known || scan_index < to_end_small;
  assign scan_inside[1] = !end_known || scan_index + 5'd1 < to_end_small;

  always_comb begin
    scan_phase = second_varint;
    scan_first = header.base_bytes;
    scan_second = header.gap_or_delta_bytes;
    scan_stop = 1'b0;
    scan_done = 1'b0;
    scan_fault = 1'b0;
    scan_consumed = 2'd0;
    for (int k = 0; k < 2; k++) begin
      if (!scan_stop) begin
        if (!scan_inside[k]) begin
          scan_fault = 1'b1;
          scan_stop = 1'b1;
        end else if (!scan_valid[k]) begin
          scan_stop = 1'b1;
        end else begin
          scan_consumed = 2'(k + 1);
          if (!scan_phase) begin
            scan_first = scan_first + 4'd1;
            if (!scan_byte[k][7]) begin
              scan_phase = 1'b1;
            end else if (scan_first == 4'd10) begin
              scan_fault = 1'b1;
              scan_stop = 1'b1;
            end
          end else begin
            scan_second = scan_second + 4'd1;
            if (!scan_byte[k][7]) begin
              scan_done = 1'b1;
              scan_stop = 1'b1;
            end else if (scan_second == 4'd10) begin
              scan_fault = 1'b1;
              scan_stop = 1'b1;
            end
          end
        end
      end
    end
  end

  // long run commit
  // the limits are taken from registered distances, one cycle old but from
  // one cycle, so that the packet end and the fill are seen together.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_seen <= 1'b0;
      end_ahead <= '0;
      fill_ahead <= '0;
    end else begin
      end_seen <= end_known;
      end_ahead <= pq_end_pos - pos;
      fill_ahead <= write_pos - pos;
    end
  end

  assign commit_crosses = end_seen && {1'b0, total_bytes} > end_ahead;
  assign commit_ready = {1'b0, total_bytes} <= fill_ahead;
  assign commit_offset = {7'd0, settled_offset} + total_bytes;
  assign commit_keep = commit_offset[12:6] == '0;

  always_comb begin
    commit_entry = header;
    commit_entry.first_index = value_index;
    commit_entry.is_signed = sign_mode;
    commit_entry.start = (header.encoding == ENC_PATCHED_BASE) ? pos + POS_BITS'(4) : pos_plus_two;
  end

  // next packet start, kept in the window when it is close
  // the distance is taken from the base before this cycle's window move and
  // corrected for the move, which keeps the base increment off this path.
  assign restart_distance = pq_next_start - {base_word, 3'b000};
  assign restart_inside = offset[5] ? restart_distance[6:5] == 2'b01 || restart_distance[6:5] == 2'b10 : !restart_distance[6];
  assign restart_keep = restart_distance[POS_BITS-1:7] == '0 && restart_inside && state != SKIP;
  assign restart_offset = {restart_distance[5] ^ offset[5], restart_distance[4:0]};

  always_comb begin
    next_state = state;
    next_pos = pos;
    next_offset = settled_offset;
    next_cursor = settled_cursor;
    next_scan_index = scan_index;
    next_second_varint = second_varint;
    next_header = header;
    next_value_index = value_index;
    next_sign_mode = sign_mode;
    emit = 1'b0;
    emit_entry = (state == COMMIT) ? commit_entry : fast_entry;
    complete = 1'b0;
    complete_error = 1'b0;
    restart = 1'b0;
    fault = 1'b0;
    flush = 1'b0;
    flush_word = pos[POS_BITS-1:3];

    case (state)
      WALK: begin
        next_header = '0;
        next_header.encoding = cursor_byte[7:6];
        next_header.width_code = cursor_byte[5:1];
        next_header.length_m1 = {cursor_byte[0], next_byte};
        if (pq_complete || !out_free) begin
          next_state = WALK;
        end else if (token_ready) begin
          next_sign_mode = pq_config[CFG_SIGNED];
          complete = 1'b1;
        end else if (at_end) begin
          complete = 1'b1;
          restart = 1'b1;
        end else if (!cursor_valid) begin
          next_state = WALK;
        end else if (!header_short && end_known && to_end_small < 5'd2) begin
          fault = 1'b1;
        end else if (!header_short && !next_valid) begin
          next_state = WALK;
        end else if (header_short || header_single) begin
          if (end_known && {1'b0, fast_total} > to_end_small) begin
            fault = 1'b1;
          end else if ({1'b0, fast_total} <= available_small && out_free) begin
            emit = 1'b1;
            next_pos = fast_pos;
            next_offset = settled_offset + {2'b00, fast_total};
            next_cursor = settled_offset + {2'b00, fast_total};
            next_value_index = fast_index;
          end
        end else begin
          next_scan_index = 5'd2;
          next_cursor = settled_cursor + 6'd2;
          next_second_varint = 1'b0;
          next_state = (cursor_byte[7:6] == ENC_DIRECT) ? SIZE : SCAN;
        end
      end

      SCAN: begin
        if (header.encoding == ENC_PATCHED_BASE) begin
          if (end_known && to_end_small < 5'd4) begin
            fault = 1'b1;
          end else if (cursor_valid && next_valid) begin
            if (patch_field_bits > 7'd64) begin
              fault = 1'b1;
            end else begin
              next_header.base_bytes = {1'b0, cursor_byte[7:5]} + 4'd1;
              next_header.patch_width_code = cursor_byte[4:0];
              next_header.gap_or_delta_bytes = {1'b0, next_byte[7:5]} + 4'd1;
              next_header.patch_count = next_byte[4:0];
              next_state = SIZE;
            end
          end
        end else if (scan_fault) begin
          fault = 1'b1;
        end else begin
          next_header.base_bytes = scan_first;
          next_header.gap_or_delta_bytes = scan_second;
          next_second_varint = scan_phase;
          next_scan_index = scan_index + {3'd0, scan_consumed};
          next_cursor = settled_cursor + {4'd0, scan_consumed};
          if (scan_done) begin
            next_state = SIZE;
          end
        end
      end

      SIZE: begin
        next_state = PRODUCT;
      end

      PRODUCT: begin
        next_state = TOTAL;
      end

      TOTAL: begin
        next_state = COMMIT;
      end

      COMMIT: begin
        if (commit_crosses) begin
          fault = 1'b1;
        end else if (commit_ready && out_free) begin
          emit = 1'b1;
          next_pos = commit_end;
          next_value_index = value_index + {3'd0, header.length_m1} + 12'd1;
          next_state = WALK;
          if (commit_keep) begin
            next_offset = commit_offset[5:0];
            next_cursor = commit_offset[5:0];
          end else begin
            flush = 1'b1;
            flush_word = commit_end[POS_BITS-1:3];
            next_offset = {3'd0, commit_end[2:0]};
            next_cursor = {3'd0, commit_end[2:0]};
          end
        end
      end

      SKIP: begin
        // written bytes of a packet whose end is not known yet are all its
        // own, so the position follows the fill to keep rows freeing.
        if (end_known && out_free) begin
          complete = 1'b1;
          complete_error = 1'b1;
          restart = 1'b1;
          next_state = WALK;
        end else begin
          next_pos = write_pos;
        end
      end

      default: begin
        next_state = WALK;
      end
    endcase

    if (fault) begin
      next_state = SKIP;
    end

    if (restart) begin
      next_pos = pq_next_start;
      if (restart_keep) begin
        next_offset = restart_offset;
        next_cursor = restart_offset;
      end else begin
        flush = 1'b1;
        flush_word = pq_next_start[POS_BITS-1:3];
        next_offset = {3'd0, pq_next_start[2:0]};
        next_cursor = {3'd0, pq_next_start[2:0]};
      end
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK;
      pos <= '0;
      offset <= '0;
      cursor <= '0;
      scan_index <= '0;
      second_varint <= 1'b0;
      header <= '0;
      value_index <= '0;
      sign_mode <= 1'b0;
    end else begin
      state <= next_state;
      pos <= next_pos;
      offset <= next_offset;
      cursor <= next_cursor;
      scan_index <= next_scan_index;
      second_varint <= next_second_varint;
      header <= next_header;
      value_index <= next_value_index;
      sign_mode <= next_sign_mode;
    end
  end

  // run queue write
  // the entry register loads whenever it is free, so that its enable does
  // not wait for the walk decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_entry <= '0;
    end else begin
      out_valid <= emit || (out_valid && run_queue_full);
      if (out_free) begin
        out_entry <= emit_entry;
      end
    end
  end

  assign run_write = out_valid && !run_queue_full;
  assign run_entry = out_entry;

  // packet-queue completion
  always_ff @(posedge clk) begin
    if (rst) begin
      pq_complete <= 1'b0;
      pq_complete_index <= '0;
      pq_complete_error <= 1'b0;
    end else begin
      pq_complete <= complete;
      pq_complete_index <= value_index;
      pq_complete_error <= complete_error;
    end
  end

  assign skim_pos = pos;

endmodule
