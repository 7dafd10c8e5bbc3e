module mark_merge
  import evsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   link_up,
  output logic                                   clk_en,

  input  logic [MARK_LANES-1:0]                  ret_lane_valid,
  input  logic [MARK_LANES-1:0][BLOCK_W-1:0]     ret_lane_block,
  input  logic [MARK_LANES-1:0]                  ret_lane_next,
  input  logic [MARK_LANES-1:0]                  ret_lane_parity,
  output logic                                   ret_lane_take,

  input  logic [MARK_LANES-1:0]                  xchg_lane_valid,
  input  logic [MARK_LANES-1:0][BLOCK_W-1:0]     xchg_lane_block,
  output logic                                   xchg_lane_take,

  input  logic [2:0]                             queue_busy,
  input  logic                                   scan_parity,
  input  logic [BLOCK_W:0]                       scan_hi,

  output logic [MAP_BANKS-1:0]                   mk_valid,
  output logic [MAP_BANKS-1:0]                   mk_half,
  output logic [MAP_BANKS-1:0][MAP_ROW_W-1:0]    mk_row,
  output logic [MAP_BANKS-1:0][MAP_WORD_W-1:0]   mk_mask,

  output logic [2:0]                             mark_busy,
  output logic [4:0]                             marks_applied
);

  localparam int LANES = MARK_LANES;
  localparam int BIT_W = $clog2(MAP_WORD_W);
  localparam int BANK_W = $clog2(MAP_BANKS);

  // lane kind: 0 and 1 for return jobs of that parity, 2 for exchange jobs
  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic               current;
    logic [1:0]         kind;
  } lane_t;

  lane_t [1:0][LANES-1:0]          replay;
  logic [1:0][LANES-1:0]           replay_valid;

  logic [3:0]                      source;
  lane_t [LANES-1:0]               lane;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][BANK_W-1:0]    lane_bank;
  logic [LANES-1:0][MAP_ROW_W-1:0] lane_row;
  logic [LANES-1:0]                lane_drop;
  logic [LANES-1:0]                live;
  logic [LANES-1:0][LANES-1:0]     same_word;
  logic [LANES-1:0]                leader;
  logic [LANES-1:0]                merged;
  logic                            to_return_replay;
  logic [LANES-1:0]                applied;
  logic [LANES-1:0][BANK_W-1:0]    applied_bank;
  logic [LANES-1:0][BIT_W-1:0]     applied_bit;

  // one lane set per cycle: return replays, return lanes, exchange replays, exchange lanes
  always_comb begin
    source = '0;
    if (|replay_valid[0]) begin
      source[0] = 1'b1;
    end else if (ret_lane_valid[0]) begin
      source[1] = 1'b1;
    end else if (|replay_valid[1]) begin
      source[2] = 1'b1;
    end else begin
      source[3] = 1'b1;
    end
  end

  assign ret_lane_take = source[1];
  assign xchg_lane_take = source[3] & xchg_lane_valid[0];
  assign to_return_replay = source[0] | source[1];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane[j] = '0;
      lane_valid[j] = 1'b0;
      if (source[0]) begin
        lane[j] = replay[0][j];
        lane_valid[j] = replay_valid[0][j];
      end
      if (source[1]) begin
        lane[j].block = ret_lane_block[j];
        lane[j].current = ~ret_lane_next[j];
        lane[j].kind = {1'b0, ret_lane_parity[j]};
        lane_valid[j] = ret_lane_valid[j];
      end
      if (source[2]) begin
        lane[j] = replay[1][j];
        lane_valid[j] = replay_valid[1][j];
      end
      if (source[3]) begin
        lane[j].block = xchg_lane_block[j];
        lane[j].current = 1'b0;
        lane[j].kind = 2'd2;
        lane_valid[j] = xchg_lane_valid[j];
      end
      lane_bank[j] = lane[j].block[BIT_W +: BANK_W];
      lane_row[j] = lane[j].block[BIT_W + BANK_W +: MAP_ROW_W];
    end
  end

  // a return of the open level may not mark the open level or below; such a lane is
  // consumed by the pick but sets no bit
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_drop[j] = lane[j].current & (lane[j].kind == {1'b0, scan_parity})
                     & ({1'b0, lane[j].block} < scan_hi);
      live[j] = lane_valid[j] & ~lane_drop[j];
    end
  end

  // the pick per bank: lowest current-half lane, else lowest lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_word[i][j] = (lane_bank[i] == lane_bank[j]) & (lane_row[i] == lane_row[j])
                          & (lane[i].current == lane[j].current);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      automatic logic beaten = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j != i && lane_valid[j] && lane_bank[j] == lane_bank[i]) begin
          if (lane[j].current & ~lane[i].current) begin
            beaten = 1'b1;
          end
          if ((lane[j].current == lane[i].current) && j < i) begin
            beaten = 1'b1;
          end
        end
      end
      leader[i] = lane_valid[i] & ~beaten;
    end
    for (int j = 0; j < LANES; j++) begin
      automatic logic hit = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        hit = hit | (leader[i] & same_word[i][j]);
      end
      merged[j] = lane_valid[j] & hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= '0;
      applied <= '0;
    end else begin
      if (to_return_replay) begin
        replay_valid[0] <= lane_valid & ~merged;
      end else begin
        replay_valid[1] <= lane_valid & ~merged;
      end
      applied <= merged & live;
    end
  end

  always_ff @(posedge clk) begin
    if (to_return_replay) begin
      replay[0] <= lane;
    end else begin
      replay[1] <= lane;
    end
    for (int j = 0; j < LANES; j++) begin
      applied_bank[j] <= lane_bank[j];
      applied_bit[j] <= lane[j].block[BIT_W-1:0];
    end
    for (int k = 0; k < MAP_BANKS; k++) begin
      for (int i = 0; i < LANES; i++) begin
        if (leader[i] && lane_bank[i] == BANK_W'(k)) begin
          mk_row[k] <= lane_row[i];
          mk_half[k] <= lane[i].current;
        end
      end
    end
  end

  // masks are ORed from the registered lanes, in the first part of the next cycle
  always_comb begin
    for (int k = 0; k < MAP_BANKS; k++) begin
      mk_valid[k] = 1'b0;
      mk_mask[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (applied[j] && applied_bank[j] == BANK_W'(k)) begin
          mk_valid[k] = 1'b1;
          mk_mask[k][applied_bit[j]] = 1'b1;
        end
      end
    end
  end

  // busy by kind; the mk registers are applied by the banks in the cycle they are read
  always_comb begin
    mark_busy = queue_busy;
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < LANES; j++) begin
        if (replay_valid[r][j]) begin
          mark_busy[replay[r][j].kind] = 1'b1;
        end
      end
    end
  end

  assign marks_applied = 5'($countones(applied));

  assign clk_en = (|queue_busy) | (|replay_valid) | (|mk_valid) | (|applied);

endmodule
