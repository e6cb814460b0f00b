module rld_egress_link #(
  parameter int STAGES = 1
) (
  input logic clk,
  input logic rst,
  input logic [1:0] out_count,
  input logic [127:0] out_data,
  input logic out_last,
  input logic out_error,
  input logic out_config,
  input logic st_busy,
  output logic out_credit,
  input logic credit_return,
  output logic item_valid,
  output logic [1:0] item_count,
  output logic [127:0] item_data,
  output logic item_last,
  output logic item_error,
  output logic item_config,
  output logic part_busy,
  output logic held
);

  logic [1:0] count_stage [STAGES];
  logic [127:0] data_stage [STAGES];
  logic [STAGES-1:0] last_stage;
  logic [STAGES-1:0] error_stage;
  logic [STAGES-1:0] config_stage;
  logic [STAGES-1:0] busy_stage;
  logic [STAGES-1:0] credit_stage;
  logic [STAGES-1:0] stage_valid;

  // returns from the partition
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        count_stage[i] <= 2'd0;
      end
      last_stage <= '0;
      error_stage <= '0;
      config_stage <= '0;
      busy_stage <= '0;
    end else begin
      count_stage[0] <= out_count;
      last_stage[0] <= out_last;
      error_stage[0] <= out_error;
      config_stage[0] <= out_config;
      busy_stage[0] <= st_busy;
      for (int i = 1; i < STAGES; i++) begin
        count_stage[i] <= count_stage[i-1];
        last_stage[i] <= last_stage[i-1];
        error_stage[i] <= error_stage[i-1];
        config_stage[i] <= config_stage[i-1];
        busy_stage[i] <= busy_stage[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_stage[0] <= out_data;
    for (int i = 1; i < STAGES; i++) begin
      data_stage[i] <= data_stage[i-1];
    end
  end

  // egress credits back to the partition
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stage <= '0;
    end else begin
      credit_stage[0] <= credit_return;
      for (int i = 1; i < STAGES; i++) begin
        credit_stage[i] <= credit_stage[i-1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      stage_valid[i] = (|count_stage[i]) | last_stage[i] | config_stage[i];
    end
  end

  assign out_credit = credit_stage[STAGES-1];
  assign item_valid = stage_valid[STAGES-1];
  assign item_count = count_stage[STAGES-1];
  assign item_data = data_stage[STAGES-1];
  assign item_last = last_stage[STAGES-1];
  assign item_error = error_stage[STAGES-1];
  assign item_config = config_stage[STAGES-1];
  assign part_busy = busy_stage[STAGES-1];
  assign held = |stage_valid;

endmodule
