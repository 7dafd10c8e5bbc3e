module mark_queue
  import evsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   link_up,
  output logic                                   clk_en,

  input  logic [WALK_BANKS-1:0]                  fw_valid,
  input  logic [WALK_BANKS-1:0][WORD_W-1:0]      fw_word,
  input  logic [WALK_BANKS-1:0]                  fw_return,
  input  logic [WALK_BANKS-1:0]                  fw_parity,
  output logic [WALK_BANKS-1:0]                  fw_take,

  output logic [MARK_LANES-1:0]                  ret_lane_valid,
  output logic [MARK_LANES-1:0][BLOCK_W-1:0]     ret_lane_block,
  output logic [MARK_LANES-1:0]                  ret_lane_next,
  output logic [MARK_LANES-1:0]                  ret_lane_parity,
  input  logic                                   ret_lane_take,

  output logic [MARK_LANES-1:0]                  xchg_lane_valid,
  output logic [MARK_LANES-1:0][BLOCK_W-1:0]     xchg_lane_block,
  input  logic                                   xchg_lane_take,

  output logic [2:0]                             queue_busy
);

  localparam int LANES = MARK_LANES;
  localparam int STAGE = (LANES + ENTRIES - 1) / ENTRIES;
  localparam int DEPTH = LANES + ENTRIES;
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int INDEX_W = $clog2(ENTRIES);

  // kind 0 holds return words and kind 1 exchange words, which need no next flags or parity
  logic [1:0][STAGE-1:0]                            stage_valid;
  logic [1:0][STAGE-1:0][ENTRIES-1:0][BLOCK_W-1:0]  stage_block;
  logic [1:0][STAGE-1:0][COUNT_W-1:0]               stage_count;
  logic [STAGE-1:0][ENTRIES-1:0]                    stage_next;
  logic [STAGE-1:0]                                 stage_parity;

  logic [1:0][DEPTH-1:0]                            buffer_valid;
  logic [1:0][DEPTH-1:0][BLOCK_W-1:0]               buffer_block;
  logic [DEPTH-1:0]                                 buffer_next;
  logic [DEPTH-1:0]                                 buffer_parity;
  logic [1:0][FILL_W-1:0]                           fill;
  logic [1:0][WALK_BANKS-1:0]                       rr_mask;

  logic [1:0]                                       lane_take;
  logic [1:0][WALK_BANKS-1:0]                       offer;
  logic [1:0][WALK_BANKS-1:0][STAGE:0]              rank;
  logic [1:0][STAGE-1:0][WALK_BANKS-1:0]            pick;
  logic [1:0][STAGE-1:0]                            slot_free;
  logic [1:0][STAGE-1:0][WALK_BANKS-1:0]            slot_pick;
  logic [1:0][STAGE-1:0]                            load;
  logic [1:0][WALK_BANKS-1:0]                       taken;
  logic [1:0][WALK_BANKS-1:0]                       mask_next;

  logic [1:0][STAGE-1:0][ENTRIES-1:0][BLOCK_W-1:0]  word_block;
  logic [1:0][STAGE-1:0][COUNT_W-1:0]               word_count;
  logic [STAGE-1:0][ENTRIES-1:0]                    word_next;
  logic [STAGE-1:0]                                 word_parity;
  logic                                             direct;

  logic                                             append_kind;
  logic [1:0][FILL_W-1:0]                           kept;
  logic [FILL_W-1:0]                                appended_total;
  logic [STAGE-1:0]                                 fit_after_take;
  logic [1:0][STAGE-1:0]                            appended;
  logic [1:0]                                       append;
  logic [STAGE-1:0][FILL_W-1:0]                     start;
  logic [DEPTH-1:0][BLOCK_W-1:0]                    appended_block;
  logic [DEPTH-1:0]                                 appended_next;
  logic [DEPTH-1:0]                                 appended_parity;
  logic [1:0][FILL_W-1:0]                           fill_next;

  assign lane_take = {xchg_lane_take, ret_lane_take};
  assign offer[0] = fw_valid & fw_return;
  assign offer[1] = fw_valid & ~fw_return;

  // number of set bits as a thermometer saturated at STAGE, summed in a tree
  function automatic logic [STAGE:0] count_ahead(input logic [WALK_BANKS-1:0] ahead);
    logic [WALK_BANKS-1:0][STAGE:0] part;
    for (int b = 0; b < WALK_BANKS; b++) begin
      part[b] = {{STAGE{1'b0}}, 1'b1};
      part[b][1] = ahead[b];
    end
    for (int span = 1; span < WALK_BANKS; span = span * 2) begin
      for (int b = 0; b + span < WALK_BANKS; b = b + 2 * span) begin
        automatic logic [STAGE:0] sum = '0;
        for (int n = 0; n <= STAGE; n++) begin
          for (int q = 0; q <= n; q++) begin
            sum[n] = sum[n] | (part[b][q] & part[b + span][n - q]);
          end
        end
        part[b] = sum;
      end
    end
    return part[0];
  endfunction

  // bank pick: each offering bank counts the offers ahead of it in round-robin order, so no
  // bank waits on the choice of another
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < WALK_BANKS; b++) begin
        automatic logic [WALK_BANKS-1:0] ahead;
        for (int a = 0; a < WALK_BANKS; a++) begin
          ahead[a] = offer[k][a] & (rr_mask[k][b] ? (rr_mask[k][a] & (a < b)) : (rr_mask[k][a] | (a < b)));
        end
        rank[k][b] = count_ahead(ahead);
      end
      for (int m = 0; m < STAGE; m++) begin
        for (int b = 0; b < WALK_BANKS; b++) begin
          pick[k][m][b] = offer[k][b] & rank[k][b][m] & ~rank[k][b][m+1];
        end
      end
    end
  end

  // words for the staging slots, with return slot 0 also feeding the direct path
  always_comb begin
    word_block = '0;
    word_count = '0;
    word_next = '0;
    word_parity = '0;
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < STAGE; m++) begin
        for (int b = 0; b < WALK_BANKS; b++) begin
          if (slot_pick[k][m][b]) begin
            for (int e = 0; e < ENTRIES; e++) begin
              word_block[k][m][e] = word_block[k][m][e] | fw_word[b][ENTRY_LSB + BLOCK_W * e +: BLOCK_W];
            end
            word_count[k][m] = word_count[k][m] | fw_word[b][COUNT_LSB +: COUNT_W];
            if (k == 0) begin
              word_next[m] = word_next[m] | fw_word[b][NEXT_LSB +: ENTRIES];
              word_parity[m] = word_parity[m] | fw_parity[b];
            end
          end
        end
        if (word_count[k][m] > COUNT_W'(ENTRIES)) begin
          word_count[k][m] = COUNT_W'(ENTRIES);
        end
      end
    end
  end

  // append of the staged words of one kind, behind what the take leaves. Words go in slot
  // order while they fit, and a word that does not fit waits in its slot for the next take.
  always_comb begin
    append_kind = ~|stage_valid[0];
    for (int k = 0; k < 2; k++) begin
      kept[k] = (fill[k] > FILL_W'(LANES)) ? fill[k] - FILL_W'(LANES) : '0;
    end
    appended_total = kept[append_kind];
    begin
      automatic logic fits = 1'b1;
      for (int m = 0; m < STAGE; m++) begin
        fits = fits & (~stage_valid[append_kind][m]
                       | (32'(appended_total) + 32'(stage_count[append_kind][m]) <= DEPTH));
        fit_after_take[m] = stage_valid[append_kind][m] & fits;
        if (fit_after_take[m]) begin
          appended_total = appended_total + FILL_W'(stage_count[append_kind][m]);
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < STAGE; m++) begin
        appended[k][m] = (append_kind == 1'(k)) & stage_valid[k][m]
                         & (lane_take[k] ? fit_after_take[m] : (fill[k] == '0));
      end
      append[k] = |appended[k];
    end
  end

  // a fresh return word goes straight into the lanes when no return word is staged and the
  // lanes will be empty
  assign direct = (|offer[0]) & ~|stage_valid[0]
                  & (lane_take[0] ? (fill[0] <= FILL_W'(LANES)) : (fill[0] == '0));

  always_comb begin
    start[0] = kept[append_kind];
    for (int m = 1; m < STAGE; m++) begin
      start[m] = start[m-1] + (stage_valid[append_kind][m-1] ? FILL_W'(stage_count[append_kind][m-1]) : '0);
    end
    appended_block = '0;
    appended_next = '0;
    appended_parity = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int m = 0; m < STAGE; m++) begin
        automatic logic [FILL_W-1:0] offset = FILL_W'(i) - start[m];
        if (stage_valid[append_kind][m] && FILL_W'(i) >= start[m]
            && offset < FILL_W'(stage_count[append_kind][m])) begin
          appended_block[i] = stage_block[append_kind][m][offset[INDEX_W-1:0]];
          appended_next[i] = stage_next[m][offset[INDEX_W-1:0]];
          appended_parity[i] = stage_parity[m];
        end
      end
    end
  end

  // staging loads: the bank of rank r fills the r-th free slot
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      automatic int free_before = 0;
      taken[k] = '0;
      for (int m = 0; m < STAGE; m++) begin
        slot_free[k][m] = ~stage_valid[k][m] | appended[k][m];
        for (int b = 0; b < WALK_BANKS; b++) begin
          slot_pick[k][m][b] = slot_free[k][m] & (free_before < STAGE) & pick[k][free_before < STAGE ? free_before : 0][b];
        end
        load[k][m] = |slot_pick[k][m];
        taken[k] = taken[k] | slot_pick[k][m];
        free_before = free_before + int'(slot_free[k][m]);
      end
    end
    fw_take = taken[0] | taken[1];
  end

  // the round robin restarts after the last bank taken
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      automatic logic [WALK_BANKS-1:0] wrapped = taken[k] & ~rr_mask[k];
      automatic logic [WALK_BANKS-1:0] last = (|wrapped) ? wrapped : taken[k];
      for (int b = 0; b < WALK_BANKS; b++) begin
        mask_next[k][b] = ~|(last >> b);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_next[k] = fill[k];
      if (append[k]) begin
        fill_next[k] = appended_total;
      end else if (lane_take[k]) begin
        fill_next[k] = kept[k];
      end
    end
    if (direct) begin
      fill_next[0] = FILL_W'(word_count[0][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (append[k] && FILL_W'(i) >= kept[k]) begin
          buffer_block[k][i] <= appended_block[i];
        end else if (lane_take[k]) begin
          buffer_block[k][i] <= (i + LANES < DEPTH) ? buffer_block[k][(i + LANES) % DEPTH] : '0;
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (append[0] && FILL_W'(i) >= kept[0]) begin
        buffer_next[i] <= appended_next[i];
        buffer_parity[i] <= appended_parity[i];
      end else if (lane_take[0]) begin
        buffer_next[i] <= (i + LANES < DEPTH) ? buffer_next[(i + LANES) % DEPTH] : 1'b0;
        buffer_parity[i] <= (i + LANES < DEPTH) ? buffer_parity[(i + LANES) % DEPTH] : 1'b0;
      end
    end
    if (direct) begin
      for (int e = 0; e < ENTRIES; e++) begin
        buffer_block[0][e] <= word_block[0][0][e];
        buffer_next[e] <= word_next[0][e];
        buffer_parity[e] <= word_parity[0];
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < STAGE; m++) begin
        if (load[k][m]) begin
          stage_block[k][m] <= word_block[k][m];
          stage_count[k][m] <= word_count[k][m];
        end
      end
    end
    for (int m = 0; m < STAGE; m++) begin
      if (load[0][m]) begin
        stage_next[m] <= word_next[m];
        stage_parity[m] <= word_parity[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      buffer_valid <= '0;
      fill <= '0;
      rr_mask <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        stage_valid[k] <= (stage_valid[k] & ~appended[k]) | load[k];
        if (|taken[k]) begin
          rr_mask[k] <= mask_next[k];
        end
        fill[k] <= fill_next[k];
        for (int i = 0; i < DEPTH; i++) begin
          buffer_valid[k][i] <= FILL_W'(i) < fill_next[k];
        end
      end
      if (direct) begin
        stage_valid[0][0] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      ret_lane_valid[j] = buffer_valid[0][j];
      ret_lane_block[j] = buffer_block[0][j];
      ret_lane_next[j] = buffer_next[j];
      ret_lane_parity[j] = buffer_parity[j];
      xchg_lane_valid[j] = buffer_valid[1][j];
      xchg_lane_block[j] = buffer_block[1][j];
    end
  end

  // busy by parity, bit 2 for exchange jobs
  always_comb begin
    queue_busy = '0;
    for (int m = 0; m < STAGE; m++) begin
      if (stage_valid[0][m]) begin
        queue_busy[{1'b0, stage_parity[m]}] = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_valid[0][i]) begin
        queue_busy[{1'b0, buffer_parity[i]}] = 1'b1;
      end
    end
    queue_busy[2] = (|stage_valid[1]) | (|buffer_valid[1]);
  end

  assign clk_en = (|fw_valid) | (|stage_valid) | (|buffer_valid);

endmodule
