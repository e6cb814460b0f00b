module rld_bank_xbar
  import rld_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic write_valid,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [255:0] write_data,

  input  logic fetch_request,
  input  logic [WORD_BITS-1:0] fetch_word,
  output logic fetch_grant,
  output logic fetch_data_valid,
  output logic [255:0] fetch_data,

  input  logic [N_LANES-1:0] read_request,
  input  logic [N_LANES-1:0][WORD_BITS-1:0] read_word,
  output logic [N_LANES-1:0] read_grant,
  output logic [N_LANES-1:0] read_data_valid,
  output logic [N_LANES-1:0][63:0] read_data,
  input  logic [N_LANES-1:0][N_LANES-1:0] older
);

  localparam int BANKS = 4;

  logic [1:0] fetch_wait;
  logic fetch_forced;
  logic lane_requests;
  logic lanes_allowed;
  logic [N_LANES-1:0][BANKS-1:0] lane_hit;
  logic [N_LANES-1:0][BANKS-1:0] lane_win;
  logic [BANKS-1:0][ROW_BITS-1:0] fetch_row;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_address;
  logic [BANKS-1:0][63:0] bank_data;

  logic [N_LANES-1:0][1:0] lane_bank;
  logic [1:0] fetch_offset;

  // skim wait count, saturating at two
  assign fetch_forced = fetch_wait[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_wait <= '0;
    end else if (fetch_request && !fetch_grant) begin
      fetch_wait <= fetch_forced ? fetch_wait : fetch_wait + 1'b1;
    end else begin
      fetch_wait <= '0;
    end
  end

  // lane requests per bank, oldest run wins
  assign lane_requests = |read_request;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_hit[i][b] = read_request[i] & (read_word[i][1:0] == 2'(b));
      end
    end
    for (int i = 0; i < N_LANES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_win[i][b] = lane_hit[i][b];
        for (int j = 0; j < N_LANES; j++) begin
          if (j != i && lane_hit[j][b] && older[j][i]) begin
            lane_win[i][b] = 1'b0;
          end
        end
      end
    end
  end

  // ingress write, then a waiting skim fetch, then lanes, then the skim fetch
  assign fetch_grant = fetch_request & ~write_valid & (fetch_forced | ~lane_requests);
  assign lanes_allowed = ~write_valid & ~(fetch_request & fetch_forced);

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      read_grant[i] = lanes_allowed & |lane_win[i];
    end
  end

  // skim words w to w+3 wrap to the next row below bank w mod 4
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (2'(b) >= fetch_word[1:0]) begin
        fetch_row[b] = fetch_word[9:2];
      end else begin
        fetch_row[b] = fetch_word[9:2] + 1'b1;
      end
    end
  end

  // bank address and enable
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = write_valid | fetch_grant;
      bank_address[b] = ({ROW_BITS{write_valid}} & write_row) | ({ROW_BITS{fetch_grant}} & fetch_row[b]);
      for (int i = 0; i < N_LANES; i++) begin
        bank_enable[b] = bank_enable[b] | (lanes_allowed & lane_win[i][b]);
        bank_address[b] = bank_address[b] | ({ROW_BITS{lanes_allowed & lane_win[i][b]}} & read_word[i][9:2]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rld_sram_256x64 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_enable[b]),
      .write(write_valid),
      .address(bank_address[b]),
      .write_data(write_data[64*b+:64]),
      .read_data(bank_data[b])
    );
  end

  // read data one cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_valid <= '0;
      fetch_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_grant;
      fetch_data_valid <= fetch_grant;
    end
    for (int i = 0; i < N_LANES; i++) begin
      lane_bank[i] <= read_word[i][1:0];
    end
    fetch_offset <= fetch_word[1:0];
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      read_data[i] = bank_data[lane_bank[i]];
    end
    for (int k = 0; k < BANKS; k++) begin
      fetch_data[64*k+:64] = bank_data[2'(fetch_offset + 2'(k))];
    end
  end

endmodule
