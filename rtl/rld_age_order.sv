module rld_age_order
  import rld_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic [N_LANES-1:0][IDX_BITS-1:0] age_index,
  input  logic [IDX_BITS-1:0] read_index,
  output logic [N_LANES-1:0][N_LANES-1:0] older
);

  // ages count from one window below the read index. every unfinished run
  // starts above that point, so the order of two runs stays fixed while the
  // read index passes their first indices.
  logic [IDX_BITS-1:0] origin;
  logic [N_LANES-1:0][IDX_BITS-1:0] age;

  assign origin = read_index - IDX_BITS'(WINDOW);

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      age[i] = age_index[i] - origin;
    end
  end

  // older[i][j]: lane i holds the older run, ties to the lower lane
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_LANES; i++) begin
      for (int j = 0; j < N_LANES; j++) begin
        if (i == j) begin
          older[i][j] <= 1'b0;
        end else if (i < j) begin
          older[i][j] <= age[i] <= age[j];
        end else begin
          older[i][j] <= age[i] < age[j];
        end
      end
    end
  end

endmodule
