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

  // words staged per kind, and entry buffers whose first MARK_LANES entries are the lanes
  localparam int LANES = MARK_LANES;
  localparam int STAGE = (LANES + ENTRIES - 1) / ENTRIES;
  localparam int DEPTH = LANES + ENTRIES * STAGE;
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int BANK_W = $clog2(WALK_BANKS);
  localparam int TOTAL_W = $clog2(ENTRIES * STAGE + 1);

  typedef struct packed {
    logic [ENTRIES-1:0][BLOCK_W-1:0] block;
    logic [ENTRIES-1:0]              next;
    logic [3:0]                      count;
    logic                            parity;
  } staged_t;

  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic               next;
    logic               parity;
  } entry_t;

  staged_t [1:0][STAGE-1:0]        stage;
  logic [1:0][STAGE-1:0]           stage_valid;
  entry_t [1:0][DEPTH-1:0]         buffer;
  logic [1:0][DEPTH-1:0]           buffer_valid;
  logic [1:0][FILL_W-1:0]         buffer_count;
  logic [1:0][BANK_W-1:0]          rr_next;

  // kind 0 is return words, kind 1 exchange words
  logic [1:0]                      lane_take;
  logic [1:0][WALK_BANKS-1:0]      offer;
  logic [1:0][FILL_W-1:0]         kept;
  logic [1:0][TOTAL_W-1:0]         stage_total;
  logic [1:0]                      fits;
  logic [1:0]                      pop;
  logic                            append_kind;
  logic                            append_go;
  logic [1:0]                      stage_free;
  logic [1:0][STAGE-1:0]           load;
  logic [1:0][STAGE-1:0][BANK_W-1:0] load_bank;
  logic [1:0][BANK_W-1:0]          last_bank;
  logic                            direct;
  logic [BANK_W-1:0]               direct_bank;
  staged_t                         direct_word;
  logic [1:0][STAGE-1:0][FILL_W-1:0] start;
  entry_t [DEPTH-1:0]              appended;
  logic [DEPTH-1:0]                appended_valid;
  staged_t [1:0][STAGE-1:0]        stage_next;

  function automatic staged_t unpack_word(input logic [WORD_W-1:0] word, input logic parity);
    staged_t result;
    for (int e = 0; e < ENTRIES; e++) begin
      result.block[e] = word[ENTRY_LSB + BLOCK_W * e +: BLOCK_W];
    end
    result.next = word[NEXT_LSB +: ENTRIES];
    result.count = (word[COUNT_LSB +: 4] > 4'(ENTRIES)) ? 4'(ENTRIES) : word[COUNT_LSB +: 4];
    result.parity = parity;
    return result;
  endfunction

  assign lane_take = {xchg_lane_take, ret_lane_take};
  assign offer[0] = fw_valid & fw_return;
  assign offer[1] = fw_valid & ~fw_return;

  // appends land behind what the take leaves, and only when the lanes are taken or empty, so
  // the take itself selects no more than the last mux
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      kept[k] = (buffer_count[k] > FILL_W'(LANES)) ? buffer_count[k] - FILL_W'(LANES) : '0;
      stage_total[k] = '0;
      for (int m = 0; m < STAGE; m++) begin
        if (stage_valid[k][m]) begin
          stage_total[k] = stage_total[k] + TOTAL_W'(stage[k][m].count);
        end
      end
      fits[k] = (|stage_valid[k]) & (32'(kept[k]) + 32'(stage_total[k]) <= DEPTH)
                & (lane_take[k] | (buffer_count[k] == '0));
    end
  end

  // one append per cycle, return words first
  assign append_kind = ~fits[0];
  assign append_go = fits[0] | fits[1];
  assign pop[0] = fits[0];
  assign pop[1] = fits[1] & ~fits[0];

  // a return word skips the stage when nothing of its kind waits
  always_comb begin
    direct = 1'b0;
    direct_bank = '0;
    for (int i = WALK_BANKS - 1; i >= 0; i--) begin
      if (offer[0][BANK_W'(rr_next[0] + BANK_W'(i))]) begin
        direct = 1'b1;
        direct_bank = BANK_W'(rr_next[0] + BANK_W'(i));
      end
    end
    direct = direct & ~|stage_valid[0] & (lane_take[0] ? (kept[0] == '0) : (buffer_count[0] == '0));
    direct_word = unpack_word(fw_word[direct_bank], fw_parity[direct_bank]);
  end

  // staging loads, round robin over the walker banks
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stage_free[k] = ~|stage_valid[k] | pop[k];
      load[k] = '0;
      load_bank[k] = '0;
      last_bank[k] = rr_next[k] - BANK_W'(1);
      begin
        automatic int found = 0;
        for (int i = 0; i < WALK_BANKS; i++) begin
          automatic logic [BANK_W-1:0] bank = BANK_W'(rr_next[k] + BANK_W'(i));
          automatic logic skip = (k == 0) & direct & (bank == direct_bank);
          if (offer[k][bank] & ~skip & (found < STAGE)) begin
            load[k][found] = stage_free[k];
            load_bank[k][found] = bank;
            last_bank[k] = bank;
            found = found + 1;
          end
        end
      end
    end
  end

  always_comb begin
    fw_take = '0;
    if (direct) begin
      fw_take[direct_bank] = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < STAGE; m++) begin
        if (load[k][m]) begin
          fw_take[load_bank[k][m]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < STAGE; m++) begin
        stage_next[k][m] = unpack_word(fw_word[load_bank[k][m]], fw_parity[load_bank[k][m]]);
      end
    end
  end

  // append network: staged word m lands at kept + counts of the words before it
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      start[k][0] = kept[k];
      for (int m = 1; m < STAGE; m++) begin
        start[k][m] = start[k][m-1] + (stage_valid[k][m-1] ? FILL_W'(stage[k][m-1].count) : '0);
      end
    end
    appended = '0;
    appended_valid = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int m = 0; m < STAGE; m++) begin
        automatic logic [FILL_W-1:0] offset = FILL_W'(i) - start[append_kind][m];
        if (stage_valid[append_kind][m] & (FILL_W'(i) >= start[append_kind][m])
            & (offset < FILL_W'(stage[append_kind][m].count))) begin
          appended_valid[i] = 1'b1;
          appended[i].block = stage[append_kind][m].block[offset[2:0]];
          appended[i].next = stage[append_kind][m].next[offset[2:0]];
          appended[i].parity = stage[append_kind][m].parity;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (lane_take[k]) begin
          buffer[k][i] <= (i + LANES < DEPTH) ? buffer[k][(i + LANES) % DEPTH] : '0;
        end
        if (append_go & (append_kind == 1'(k)) & (FILL_W'(i) >= kept[k])) begin
          buffer[k][i] <= appended[i];
        end
      end
      for (int m = 0; m < STAGE; m++) begin
        if (load[k][m]) begin
          stage[k][m] <= stage_next[k][m];
        end
      end
    end
    if (direct) begin
      for (int e = 0; e < ENTRIES; e++) begin
        buffer[0][e].block <= direct_word.block[e];
        buffer[0][e].next <= direct_word.next[e];
        buffer[0][e].parity <= direct_word.parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      buffer_valid <= '0;
      buffer_count <= '0;
      rr_next <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (stage_free[k]) begin
          stage_valid[k] <= load[k];
        end
        if (|load[k]) begin
          rr_next[k] <= last_bank[k] + BANK_W'(1);
        end
        if (append_go & (append_kind == 1'(k))) begin
          buffer_count[k] <= kept[k] + FILL_W'(stage_total[k]);
          for (int i = 0; i < DEPTH; i++) begin
            buffer_valid[k][i] <= FILL_W'(i) < kept[k] + FILL_W'(stage_total[k]);
          end
        end else if (lane_take[k]) begin
          buffer_count[k] <= kept[k];
          for (int i = 0; i < DEPTH; i++) begin
            buffer_valid[k][i] <= FILL_W'(i) < kept[k];
          end
        end
      end
      if (direct) begin
        rr_next[0] <= direct_bank + BANK_W'(1);
        if (|load[0]) begin
          rr_next[0] <= last_bank[0] + BANK_W'(1);
        end
        buffer_count[0] <= FILL_W'(direct_word.count);
        for (int i = 0; i < DEPTH; i++) begin
          buffer_valid[0][i] <= FILL_W'(i) < FILL_W'(direct_word.count);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      ret_lane_valid[j] = buffer_valid[0][j];
      ret_lane_block[j] = buffer[0][j].block;
      ret_lane_next[j] = buffer[0][j].next;
      ret_lane_parity[j] = buffer[0][j].parity;
      xchg_lane_valid[j] = buffer_valid[1][j];
      xchg_lane_block[j] = buffer[1][j].block;
    end
  end

  // busy by parity, bit 2 for exchange jobs
  always_comb begin
    queue_busy = '0;
    for (int m = 0; m < STAGE; m++) begin
      if (stage_valid[0][m]) begin
        queue_busy[{1'b0, stage[0][m].parity}] = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_valid[0][i]) begin
        queue_busy[{1'b0, buffer[0][i].parity}] = 1'b1;
      end
    end
    queue_busy[2] = (|stage_valid[1]) | (|buffer_valid[1]);
  end

  assign clk_en = (|fw_valid) | (|stage_valid) | (|buffer_valid);

endmodule
