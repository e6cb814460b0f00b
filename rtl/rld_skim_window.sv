module rld_skim_window
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // window control
  input  logic advance,
  input  logic flush,
  input  logic [WORD_BITS-1:0] flush_word,
  input  logic hold,
  input  logic [POS_BITS-1:0] write_pos,

  // byte pair at the cursor
  input  logic [5:0] cursor,
  output logic [7:0] cursor_byte,
  output logic [7:0] next_byte,
  output logic [6:0] valid_bytes,
  output logic [WORD_BITS-1:0] base_word,

  // bank fetch
  output logic fetch_request,
  output logic [WORD_BITS-1:0] fetch_word,
  input  logic fetch_grant,
  input  logic fetch_data_valid,
  input  logic [255:0] fetch_data
);

  // two halves of four words each. the lower half holds words base_word to
  // base_word + 3 and the other half the four words after them, so advancing
  // the window only swaps the roles of the halves.
  logic [255:0] half_data [2];
  logic lower;
  logic [2:0] lower_words;
  logic [2:0] upper_words;

  logic pending_live;
  logic [2:0] pending_count;

  logic [WORD_BITS-1:0] shifted_base;
  logic shifted_lower;
  logic [2:0] shifted_lower_words;
  logic [2:0] shifted_upper_words;
  logic [WORD_BITS-1:0] pending_distance;
  logic to_lower;
  logic to_upper;
  logic [2:0] next_lower_words;
  logic [2:0] next_upper_words;

  logic granted;
  logic target_upper;
  logic [WORD_BITS-1:0] target_word;
  logic [2:0] target_words;
  logic [WORD_BITS-1:0] fill_distance;
  logic [2:0] written_count [3];
  logic [2:0] target_written;
  logic want_fetch;

  logic [7:0] window_byte [64];
  logic [7:0] following_byte [64];
  logic [5:0] physical_cursor;

  // words below the fill of the fetch that starts four times quarter words
  // past the base, from the distance of the fill to the base
  function automatic logic [2:0] fetch_count(input logic [WORD_BITS-1:0] distance, input logic [1:0] quarter);
    logic [2:0] count;
    if (&distance[WORD_BITS-1:3]) begin
      count = 3'd0;
    end else if (distance[WORD_BITS-1:2] > {7'd0, quarter}) begin
      count = 3'd4;
    end else if (distance[WORD_BITS-1:2] == {7'd0, quarter}) begin
      count = {1'b0, distance[1:0]};
    end else begin
      count = 3'd0;
    end
    return count;
  endfunction

  // byte pair select
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_byte[i] = half_data[i / 32][(i % 32) * 8 +: 8];
    end
    for (int i = 0; i < 64; i++) begin
      following_byte[i] = window_byte[(i + 1) % 64];
    end
  end

  assign physical_cursor = {cursor[5] ^ lower, cursor[4:0]};
  assign cursor_byte = window_byte[physical_cursor];
  assign next_byte = following_byte[physical_cursor];

  assign valid_bytes = (lower_words == 3'd4) ? 7'd32 + {1'b0, upper_words, 3'd0} : {1'b0, lower_words, 3'd0};

  // window after this cycle's advance and returning data
  assign shifted_base = advance ? base_word + WORD_BITS'(4) : base_word;
  assign shifted_lower = lower ^ advance;
  assign shifted_lower_words = advance ? upper_words : lower_words;
  assign shifted_upper_words = advance ? 3'd0 : upper_words;

  // returning data is placed by its distance from the base, taken at the
  // grant, so that no subtraction lies on the paths to the window enables.
  assign to_lower = fetch_data_valid && pending_live && pending_distance == {8'd0, advance, 2'b00};
  assign to_upper = fetch_data_valid && pending_live && pending_distance == {7'd0, advance, !advance, 2'b00};

  assign next_lower_words = to_lower ? pending_count : shifted_lower_words;
  assign next_upper_words = to_upper ? pending_count : shifted_upper_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_word <= '0;
      lower <= 1'b0;
      lower_words <= 3'd0;
      upper_words <= 3'd0;
    end else if (flush || hold) begin
      base_word <= flush ? flush_word : shifted_base;
      lower <= shifted_lower;
      lower_words <= 3'd0;
      upper_words <= 3'd0;
    end else begin
      base_word <= shifted_base;
      lower <= shifted_lower;
      lower_words <= next_lower_words;
      upper_words <= next_upper_words;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (to_lower && shifted_lower == h[0]) begin
        half_data[h] <= fetch_data;
      end else if (to_upper && shifted_lower != h[0]) begin
        half_data[h] <= fetch_data;
      end
    end
  end

  // fetch request for the next cycle
  // after a flush the new lower half is asked for at once, and the written
  // count of its grant tells how much of it arrived.
  assign granted = fetch_request && fetch_grant;
  assign fill_distance = write_pos[POS_BITS-1:3] - base_word;
  assign written_count[0] = fetch_count(fill_distance, 2'd0);
  assign written_count[1] = fetch_count(fill_distance, 2'd1);
  assign written_count[2] = fetch_count(fill_distance, 2'd2);
  assign target_upper = next_lower_words == 3'd4;
  assign target_word = target_upper ? shifted_base + WORD_BITS'(4) : shifted_base;
  assign target_words = target_upper ? next_upper_words : next_lower_words;
  assign target_written = written_count[{1'b0, advance} + {1'b0, target_upper}];
  assign want_fetch = target_words != 3'd4 && target_written > target_words && !granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_request <= 1'b0;
      fetch_word <= '0;
    end else if (hold) begin
      fetch_request <= 1'b0;
    end else if (flush) begin
      fetch_request <= 1'b1;
      fetch_word <= flush_word;
    end else begin
      fetch_request <= want_fetch;
      fetch_word <= target_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_live <= 1'b0;
      pending_distance <= '0;
      pending_count <= 3'd0;
    end else begin
      pending_live <= granted && !flush && !hold;
      pending_distance <= fetch_word - shifted_base;
      pending_count <= fetch_count(write_pos[POS_BITS-1:3] - fetch_word, 2'd0);
    end
  end

endmodule
