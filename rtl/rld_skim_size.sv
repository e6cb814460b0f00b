module rld_skim_size
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] encoding,
  input  logic [4:0] width_code,
  input  logic [8:0] length_m1,
  input  logic [3:0] base_bytes,
  input  logic [3:0] gap_or_delta_bytes,
  input  logic [4:0] patch_width_code,
  input  logic [4:0] patch_count,
  input  logic [POS_BITS-1:0] header_pos,
  output logic [12:0] total_bytes,
  output logic [POS_BITS-1:0] end_pos
);

  // the sum takes three cycles from stable header fields: operands, products,
  // then the byte total.
  logic [9:0] data_count;
  logic [6:0] data_width;
  logic [4:0] patch_number;
  logic [6:0] patch_entry_bits;
  logic [4:0] header_bytes;

  logic [11:0] low_bits;
  logic [10:0] high_bits;
  logic [9:0] patch_low_bits;
  logic [8:0] patch_high_bits;
  logic [4:0] product_header_bytes;
  logic [POS_BITS-1:0] data_pos;

  logic [9:0] next_data_count;
  logic [6:0] next_data_width;
  logic [6:0] patch_field_bits;
  logic [4:0] next_header_bytes;
  logic [8:0] low_bytes;
  logic [6:0] patch_low_bytes;
  logic [12:0] data_sum;

  // operands
  always_comb begin
    patch_field_bits = {3'd0, gap_or_delta_bytes} + decode_width(patch_width_code);
    case (encoding)
      ENC_DELTA: begin
        next_data_count = (length_m1 == 9'd0) ? 10'd0 : {1'b0, length_m1} - 10'd1;
        next_data_width = (width_code == 5'd0) ? 7'd0 : decode_width(width_code);
        next_header_bytes = 5'd2 + {1'b0, base_bytes} + {1'b0, gap_or_delta_bytes};
      end
      ENC_PATCHED_BASE: begin
        next_data_count = {1'b0, length_m1} + 10'd1;
        next_data_width = decode_width(width_code);
        next_header_bytes = 5'd4 + {1'b0, base_bytes};
      end
      default: begin
        next_data_count = {1'b0, length_m1} + 10'd1;
        next_data_width = decode_width(width_code);
        next_header_bytes = 5'd2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_count <= '0;
      data_width <= '0;
      patch_number <= '0;
      patch_entry_bits <= '0;
      header_bytes <= '0;
    end else begin
      data_count <= next_data_count;
      data_width <= next_data_width;
      patch_number <= (encoding == ENC_PATCHED_BASE) ? patch_count : 5'd0;
      patch_entry_bits <= closest_fixed_bits(patch_field_bits);
      header_bytes <= next_header_bytes;
    end
  end

  // products
  // each count is split so that no multiplier is longer than five by seven
  // bits. the upper products are whole bytes, so only the lower ones round up.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_bits <= '0;
      high_bits <= '0;
      patch_low_bits <= '0;
      patch_high_bits <= '0;
      product_header_bytes <= '0;
      data_pos <= '0;
    end else begin
      low_bits <= data_count[4:0] * data_width;
      high_bits <= 11'(data_count[9:5] * data_width);
      patch_low_bits <= patch_number[2:0] * patch_entry_bits;
      patch_high_bits <= patch_number[4:3] * patch_entry_bits;
      product_header_bytes <= header_bytes;
      data_pos <= header_pos + {9'd0, header_bytes};
    end
  end

  // byte total and the position after the run
  assign low_bytes = low_bits[11:3] + {8'd0, low_bits[2:0] != 3'd0};
  assign patch_low_bytes = patch_low_bits[9:3] + {6'd0, patch_low_bits[2:0] != 3'd0};

  assign data_sum = {high_bits, 2'b00} + 13'(low_bytes) + 13'(patch_high_bits) + 13'(patch_low_bytes);

  always_ff @(posedge clk) begin
    if (rst) begin
      total_bytes <= '0;
      end_pos <= '0;
    end else begin
      total_bytes <= data_sum + 13'(product_header_bytes);
      end_pos <= data_pos + {1'b0, data_sum};
    end
  end

endmodule
