module rld_reorder
  import rld_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [N_LANES-1:0] write_valid,
  input  logic [N_LANES-1:0][IDX_BITS-1:0] write_index,
  input  logic [N_LANES-1:0][63:0] write_data,
  output logic [N_LANES-1:0] write_grant,
  input  logic [N_LANES-1:0][N_LANES-1:0] older,
  output logic [IDX_BITS-1:0] read_index,

  input  logic retire_valid,
  input  logic retire_hold,
  input  logic retire_is_token,
  input  logic [IDX_BITS-1:0] retire_index,
  input  logic retire_error,
  input  logic [7:0] retire_config,
  output logic retire,

  output logic [1:0] out_count,
  output logic [127:0] out_data,
  output logic out_last,
  output logic out_error,
  output logic out_config,
  input  logic out_credit,

  output logic busy
);

  localparam int MACROS = 4;
  localparam int GROUPS = WINDOW / MACROS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // read pointers: r, r + 1, r + 2
  logic [IDX_BITS-1:0] read_next1;
  logic [IDX_BITS-1:0] read_next2;
  logic [2:0] read_lap_next;

  // written map, one lap bit per entry
  logic [WINDOW-1:0] written_lap;

  logic [N_LANES-1:0] in_window;
  logic [MACROS-1:0][N_LANES-1:0] lane_pick;
  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0][GROUP_BITS-1:0] macro_write_row;
  logic [MACROS-1:0][63:0] macro_write_data;
  logic [MACROS-1:0] macro_write_lap;

  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0][GROUP_BITS-1:0] macro_read_row;
  logic [MACROS-1:0][63:0] macro_read_data;

  logic [1:0] ready;
  logic [GROUP_BITS-1:0] group_next;
  logic [7:0] group_written;
  logic [1:0] ready_shift;

  logic credit_return;
  logic [3:0] credit_count;
  logic credit_available;
  logic credit_spend;

  logic stage_valid;
  logic [1:0] stage_count;
  logic stage_last;
  logic stage_error;
  logic stage_config;
  logic [7:0] stage_config_byte;
  logic [1:0] stage_macro;
  logic stage_free;

  logic head_at_read;
  logic head_at_next1;
  logic head_at_next2;
  logic stall;
  logic [1:0] take;
  logic send_head;
  logic send_last;
  logic item;

  // write window: (i - r) mod 4096 < 512
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      logic low_at_or_above;
      low_at_or_above = write_index[i][8:0] >= read_index[8:0];
      if (write_index[i][IDX_BITS-1:9] == read_index[IDX_BITS-1:9]) begin
        in_window[i] = low_at_or_above;
      end else begin
        in_window[i] = (write_index[i][IDX_BITS-1:9] == read_lap_next) & ~low_at_or_above;
      end
    end
  end

  // per macro, the oldest lane that writes it; it loses its turn outside the window
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int i = 0; i < N_LANES; i++) begin
        lane_pick[m][i] = write_valid[i] & (write_index[i][1:0] == 2'(m));
        for (int j = 0; j < N_LANES; j++) begin
          if (j != i && write_valid[j] && write_index[j][1:0] == 2'(m) && older[j][i]) begin
            lane_pick[m][i] = 1'b0;
          end
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      macro_write[m] = |(lane_pick[m] & in_window);
      macro_write_row[m] = '0;
      macro_write_data[m] = '0;
      macro_write_lap[m] = 1'b0;
      for (int i = 0; i < N_LANES; i++) begin
        macro_write_row[m] = macro_write_row[m] | ({GROUP_BITS{lane_pick[m][i]}} & write_index[i][8:2]);
        macro_write_data[m] = macro_write_data[m] | ({64{lane_pick[m][i]}} & write_data[i]);
        macro_write_lap[m] = macro_write_lap[m] | (lane_pick[m][i] & write_index[i][9]);
      end
    end
    for (int i = 0; i < N_LANES; i++) begin
      write_grant[i] = in_window[i] & lane_pick[write_index[i][1:0]][i];
    end
  end

  // an entry is written when its lap bit equals bit 9 of the index it holds
  // in the window, so reading it needs no clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_lap <= '1;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (macro_write[m] && macro_write_row[m] == GROUP_BITS'(g)) begin
            written_lap[MACROS*g+m] <= macro_write_lap[m];
          end
        end
      end
    end
  end

  // value macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rld_regfile_128x64 u_values (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(macro_read[m]),
      .read_address(macro_read_row[m]),
      .read_data(macro_read_data[m]),
      .write_enable(macro_write[m]),
      .write_address(macro_write_row[m]),
      .write_data(macro_write_data[m])
    );
  end

  // read decision against the packet queue head
  assign stage_free = ~stage_valid | credit_available;
  assign stall = ~stage_free | retire_hold;
  assign head_at_read = retire_valid & (retire_index == read_index);
  assign head_at_next1 = retire_valid & (retire_index == read_next1);
  assign head_at_next2 = retire_valid & (retire_index == read_next2);

  always_comb begin
    take = 2'd0;
    send_head = 1'b0;
    send_last = 1'b0;
    if (!stall) begin
      if (head_at_read) begin
        send_head = 1'b1;
      end else if (ready[0] && ready[1] && !head_at_next1) begin
        take = 2'd2;
        send_last = head_at_next2 & ~retire_is_token;
      end else if (ready[0]) begin
        take = 2'd1;
        send_last = head_at_next1 & ~retire_is_token;
      end
    end
  end

  assign retire = send_head | send_last;
  assign item = send_head | (take != 2'd0);

  // the macros are read on the ready flags alone, ahead of the packet-queue
  // compare, to keep that compare off the macro enables. a value read but not
  // taken is read again later.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_read[m] = ~stall & ready[0] & ((read_index[1:0] == 2'(m)) | (ready[1] & (read_next1[1:0] == 2'(m))));
      if (2'(m) >= read_index[1:0]) begin
        macro_read_row[m] = read_index[8:2];
      end else begin
        macro_read_row[m] = group_next;
      end
    end
  end

  // read index
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_next1 <= IDX_BITS'(1);
      read_next2 <= IDX_BITS'(2);
      read_lap_next <= 3'd1;
    end else begin
      case (take)
        2'd1: begin
          read_index <= read_next1;
          read_next1 <= read_next2;
          read_next2 <= read_next2 + 1'b1;
          read_lap_next <= read_next1[IDX_BITS-1:9] + 1'b1;
        end
        2'd2: begin
          read_index <= read_next2;
          read_next1 <= read_next2 + 1'b1;
          read_next2 <= read_next2 + IDX_BITS'(2);
          read_lap_next <= read_next2[IDX_BITS-1:9] + 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // ready flags for the next read index come from the map as it stood at the
  // start of this cycle. a value written at this edge shows a cycle later.
  assign group_next = read_index[8:2] + 1'b1;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      group_written[k] = written_lap[MACROS*read_index[8:2]+k] == read_index[9];
      group_written[MACROS+k] = written_lap[MACROS*group_next+k] == (read_index[9] ^ (read_index[8:2] == '1));
    end
    ready_shift = 2'(group_written >> ({1'b0, read_index[1:0]} + {1'b0, take}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      ready <= ready_shift;
    end
  end

  // egress credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credit_count <= 4'(EGRESS_CREDITS);
    end else begin
      credit_return <= out_credit;
      credit_count <= credit_count - 4'(credit_spend) + 4'(credit_return);
    end
  end

  assign credit_available = credit_count != '0 | credit_return;
  assign credit_spend = stage_valid & credit_available;

  // stage holding the macro outputs until a credit is there
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= item;
    end
    if (stage_free) begin
      stage_count <= take;
      stage_last <= send_last | (send_head & ~retire_is_token);
      stage_error <= retire_error;
      stage_config <= send_head & retire_is_token;
      stage_config_byte <= retire_config;
      stage_macro <= read_index[1:0];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      out_last <= 1'b0;
      out_error <= 1'b0;
      out_config <= 1'b0;
    end else begin
      out_count <= credit_spend ? stage_count : 2'd0;
      out_last <= credit_spend & stage_last;
      out_error <= credit_spend & stage_last & stage_error;
      out_config <= credit_spend & stage_config;
    end
    if (stage_config) begin
      out_data[63:0] <= {56'd0, stage_config_byte};
    end else begin
      out_data[63:0] <= macro_read_data[stage_macro];
    end
    out_data[127:64] <= macro_read_data[stage_macro + 2'd1];
  end

  assign busy = stage_valid | out_count != '0 | out_last | out_config;

endmodule
