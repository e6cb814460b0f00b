module rld_lane_funnel (
  input  logic [127:0] window,
  input  logic [6:0] shift,
  output logic [63:0] field
);

  // field = window >> shift, taking the large steps first so that each level
  // keeps only the bits that can still reach the output
  logic [126:0] level6;
  logic [94:0] level5;
  logic [78:0] level4;
  logic [70:0] level3;
  logic [66:0] level2;
  logic [64:0] level1;

  always_comb begin
    for (int k = 0; k < 127; k++) begin
      if (k + 64 < 128) begin
        level6[k] = shift[6] ? window[k + 64] : window[k];
      end else begin
        level6[k] = shift[6] ? 1'b0 : window[k];
      end
    end
    for (int k = 0; k < 95; k++) begin
      level5[k] = shift[5] ? level6[k + 32] : level6[k];
    end
    for (int k = 0; k < 79; k++) begin
      level4[k] = shift[4] ? level5[k + 16] : level5[k];
    end
    for (int k = 0; k < 71; k++) begin
      level3[k] = shift[3] ? level4[k + 8] : level4[k];
    end
    for (int k = 0; k < 67; k++) begin
      level2[k] = shift[2] ? level3[k + 4] : level3[k];
    end
    for (int k = 0; k < 65; k++) begin
      level1[k] = shift[1] ? level2[k + 2] : level2[k];
    end
    for (int k = 0; k < 64; k++) begin
      field[k] = shift[0] ? level1[k + 1] : level1[k];
    end
  end

endmodule
