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

  // the lane set of the last cycle: its marks per bank and the lanes it left for a replay
  logic [LANES-1:0][BLOCK_W-1:0]   held_block;
  logic [LANES-1:0]                held_current;
  logic [LANES-1:0]                held_parity;
  logic                            held_return;
  logic [LANES-1:0]                held_left;
  logic                            left_any;
  logic [LANES-1:0][MAP_BANKS-1:0] held_hit;
  logic [LANES-1:0]                held_applied;
  logic [LANES-1:0][7:0]           held_high;
  logic [LANES-1:0][7:0]           held_low;

  // exchange lanes put aside while return lanes go first
  logic [LANES-1:0][BLOCK_W-1:0]   park_block;
  logic [LANES-1:0]                park_valid;
  logic                            park_any;

  logic                            return_blocked;
  logic [2:0]                      local_source;
  logic [LANES-1:0]                lane_from_return;
  logic [LANES-1:0]                local_valid;
  logic                            use_held;
  logic                            use_return;
  logic                            use_park;
  logic                            use_exchange;
  logic                            lane_return;
  logic                            park_load;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][BLOCK_W-1:0]   lane_block;
  logic [LANES-1:0]                lane_current;
  logic [LANES-1:0]                lane_parity;
  logic [LANES-1:0][BANK_W-1:0]    lane_bank;
  logic [LANES-1:0][MAP_ROW_W-1:0] lane_row;
  logic [LANES-1:0]                live;
  logic [LANES-1:0][LANES-1:0]     same_word;
  logic [LANES-1:0]                leader;
  logic [LANES-1:0]                merged;
  logic                            park_next;

  // source order: return replays, return lanes, exchange replays (held or parked), exchange lanes
  assign left_any = |held_left;
  assign return_blocked = left_any & held_return;
  assign local_source = left_any ? 3'b001 : park_any ? 3'b010 : 3'b100;
  assign use_return = ret_lane_valid[0] & ~return_blocked;
  assign use_held = ~use_return & local_source[0];
  assign use_park = ~use_return & local_source[1];
  assign use_exchange = ~use_return & local_source[2];
  assign lane_return = use_return | (use_held & held_return);
  assign park_load = use_return & left_any & ~held_return;
  assign park_next = park_load | (park_any & ~use_park);

  assign ret_lane_take = use_return;
  assign xchg_lane_take = use_exchange & xchg_lane_valid[0];

  // lane j selects its data by its own return valid, which is safe because return lanes are
  // packed from lane 0, so only the valid bits wait for lane 0
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_from_return[j] = ret_lane_valid[j] & ~return_blocked;
      local_valid[j] = (local_source[0] & held_left[j]) | (local_source[1] & park_valid[j])
                       | (local_source[2] & xchg_lane_valid[j]);
      lane_valid[j] = lane_from_return[j] | (~(ret_lane_valid[0] & ~return_blocked) & local_valid[j]);
      if (lane_from_return[j]) begin
        lane_block[j] = ret_lane_block[j];
        lane_current[j] = ~ret_lane_next[j];
        lane_parity[j] = ret_lane_parity[j];
      end else begin
        lane_block[j] = ({BLOCK_W{local_source[0]}} & held_block[j])
                        | ({BLOCK_W{local_source[1]}} & park_block[j])
                        | ({BLOCK_W{local_source[2]}} & xchg_lane_block[j]);
        lane_current[j] = local_source[0] & held_current[j];
        lane_parity[j] = local_source[0] & held_parity[j];
      end
      lane_bank[j] = lane_block[j][BIT_W +: BANK_W];
      lane_row[j] = lane_block[j][BIT_W + BANK_W +: MAP_ROW_W];
    end
  end

  // a return of the open level may not mark the open level or below; such a lane is
  // consumed by the pick but sets no bit
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      live[j] = ~(lane_return & lane_current[j] & (lane_parity[j] == scan_parity)
                  & ({1'b0, lane_block[j]} < scan_hi));
    end
  end

  // the pick per bank: lowest current-half lane, else lowest lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_word[i][j] = (lane_bank[i] == lane_bank[j]) & (lane_row[i] == lane_row[j])
                          & (lane_current[i] == lane_current[j]);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      automatic logic beaten = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j != i && lane_valid[j] && lane_bank[j] == lane_bank[i]) begin
          if (lane_current[j] & ~lane_current[i]) begin
            beaten = 1'b1;
          end
          if ((lane_current[j] == lane_current[i]) && j < i) begin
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
      held_left <= '0;
      held_hit <= '0;
      held_applied <= '0;
      park_valid <= '0;
      park_any <= 1'b0;
    end else begin
      held_left <= lane_valid & ~merged;
      held_applied <= merged & live;
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < MAP_BANKS; k++) begin
          held_hit[j][k] <= merged[j] & live[j] & (lane_bank[j] == BANK_W'(k));
        end
      end
      park_any <= park_next;
      if (park_load) begin
        park_valid <= held_left;
      end else if (use_park) begin
        park_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_block <= lane_block;
    held_current <= lane_current;
    held_parity <= lane_parity;
    held_return <= lane_return;
    for (int j = 0; j < LANES; j++) begin
      held_high[j] <= 8'(1) << lane_block[j][5:3];
      held_low[j] <= 8'(1) << lane_block[j][2:0];
    end
    for (int k = 0; k < MAP_BANKS; k++) begin
      for (int i = 0; i < LANES; i++) begin
        if (leader[i] && lane_bank[i] == BANK_W'(k)) begin
          mk_row[k] <= lane_row[i];
          mk_half[k] <= lane_current[i];
        end
      end
    end
    if (park_load) begin
      park_block <= held_block;
    end
  end

  // masks from the registered lanes, with the bit index kept as two one-hot halves so that
  // the masks are ready early in the cycle
  always_comb begin
    mk_valid = '0;
    mk_mask = '0;
    for (int k = 0; k < MAP_BANKS; k++) begin
      for (int j = 0; j < LANES; j++) begin
        mk_valid[k] = mk_valid[k] | held_hit[j][k];
        for (int b = 0; b < MAP_WORD_W; b++) begin
          mk_mask[k][b] = mk_mask[k][b] | (held_hit[j][k] & held_high[j][b / 8] & held_low[j][b % 8]);
        end
      end
    end
  end

  // busy by kind, without held_hit, whose marks the banks apply in the cycle it is read
  always_comb begin
    mark_busy = queue_busy;
    for (int j = 0; j < LANES; j++) begin
      if (held_left[j]) begin
        mark_busy[held_return ? {1'b0, held_parity[j]} : 2'd2] = 1'b1;
      end
    end
    if (park_any) begin
      mark_busy[2] = 1'b1;
    end
  end

  assign marks_applied = 5'($countones(held_applied));

  assign clk_en = left_any | park_any | (|held_hit) | ret_lane_valid[0] | xchg_lane_valid[0];

endmodule
