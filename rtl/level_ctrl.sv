module level_ctrl
  import evsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  output logic                                   clk_en,
  output logic                                   link_up,

  input  logic                                   step_start,
  output logic                                   step_done,

  input  logic                                   tbl_we,
  input  logic [LEVEL_W-1:0]                     tbl_addr,
  input  logic [BLOCK_W-1:0]                     tbl_wdata,
  input  logic                                   lcount_we,
  input  logic [LEVEL_W:0]                       lcount_wdata,
  input  logic                                   enable_set,
  output logic [LEVELS-1:0][BLOCK_W-1:0]         level_table,
  output logic [LEVEL_W:0]                       level_count,
  output logic                                   enabled,
  output logic                                   sched_idle,
  output logic                                   step_active,
  output logic                                   intake_pending,
  output logic                                   start_dropped,
  output logic [31:0]                            step_count,
  output logic [31:0]                            issue_count,
  output logic [31:0]                            mark_count,
  output logic [31:0]                            mark_busy_cycles,

  output logic                                   intake_open,
  input  logic                                   beats_in,
  input  logic                                   beats_any,
  input  logic                                   intake_busy,

  input  logic [1:0]                             ret_busy,
  input  logic [2:0]                             walk_busy,
  input  logic [2:0]                             mark_busy,
  input  logic [PORTS-1:0]                       last_seen,
  output logic                                   issue_parity,
  input  logic [4:0]                             marks_applied,
  output logic                                   scan_parity,

  output logic                                   cur_half,
  output logic                                   swap,
  output logic                                   scan_open,
  output logic [BLOCK_W-1:0]                     scan_lo,
  output logic [BLOCK_W:0]                       scan_hi,
  output logic                                   taken_clear,
  input  logic [MAP_BANKS-1:0]                   range_busy,
  input  logic [MAP_BANKS-1:0][1:0]              above_valid,
  input  logic [MAP_BANKS-1:0][1:0]              above_exact,
  input  logic [MAP_BANKS-1:0][1:0][BLOCK_W-1:0] above_block,
  output logic [MAP_BANKS-1:0]                   jump_take,
  output logic                                   jump_valid,
  output logic [BLOCK_W-1:0]                     jump_block,

  output logic                                   issue_enable,
  input  logic [3:0]                             issued_count,
  input  logic                                   queues_empty
);

  localparam int CANDIDATES = 2 * MAP_BANKS;
  localparam int COUNTERS = 4;
  localparam int BIT_W = $clog2(MAP_WORD_W);
  localparam int BANK_W = $clog2(MAP_BANKS);
  localparam int OUT_W = 8;
  localparam logic [BLOCK_W:0] TOP = (BLOCK_W + 1)'(BLOCKS);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    JUMP,
    SEARCH,
    SELECT,
    OPEN,
    DRAIN,
    DONE
  } scan_state_t;

  scan_state_t                       state;
  logic                              start_seen;
  logic                              pending;
  logic [1:0]                        range_age;
  logic                              level_used;
  logic                              issue_ok;
  logic [BLOCK_W-1:0]                lookup_block;
  logic [LEVELS-1:1]                 at_or_below;
  logic [OUT_W-1:0]                  outstanding;
  logic [2:0]                        busy_seen;
  logic                              beats_seen;
  logic                              intake_seen;
  logic [3:0]                        issued_seen;
  logic [4:0]                        marks_seen;
  logic [COUNTERS-1:0][7:0]          count_low;
  logic [COUNTERS-1:0]               count_carry;
  logic [COUNTERS-1:0][31:0]         count;
  logic [COUNTERS-1:0][4:0]          count_add;
  logic                              counting;
  logic [COUNTERS-1:0][5:0]          count_ones;
  logic [COUNTERS-1:0][23:0]         count_upper;

  logic                              begin_step;
  logic                              prev_busy;
  logic                              close;
  logic                              used_now;
  logic                              drained;
  logic                              advance;
  logic                              end_step;
  logic [CANDIDATES-1:0]             cand_valid;
  logic [CANDIDATES-1:0]             cand_exact;
  logic [CANDIDATES-1:0][BLOCK_W-1:0] cand_block;
  logic [CANDIDATES-1:0]             cand_pick;
  logic                              jump_found;
  logic                              jump_exact;
  logic [BLOCK_W-1:0]                jump_target;
  logic [BLOCK_W-1:0]                probe_block;
  logic [LEVELS-1:0]                 in_table;
  logic [LEVELS-1:0]                 reached;
  logic [LEVELS-1:0]                 start_pick;
  logic [LEVELS-1:0]                 end_pick;
  logic [BLOCK_W-1:0]                level_start;
  logic [BLOCK_W-1:0]                level_next;
  logic [BLOCK_W:0]                  level_end;
  logic [LEVELS-1:0]                 table_write;
  logic [BLOCK_W-1:0]                table_data;
  logic [3:0]                        lasts;

  // a step begins on busy bits a cycle old, which cannot rise again once the beats are in
  assign begin_step = link_up & pending & ~step_active & beats_seen & ~intake_seen & ~busy_seen[2];
  assign intake_open = begin_step;

  // the close of a level waits for the jobs of the level below, which carry the other parity
  assign prev_busy = busy_seen[{1'b0, ~scan_parity}];
  assign close = (state == OPEN) & (range_age == 2'd2) & issue_ok & ~prev_busy & ~|range_busy;
  assign used_now = level_used | ~queues_empty | (issued_count != '0);
  assign drained = queues_empty & (issued_count == '0);
  assign advance = ((state == DRAIN) | (close & used_now)) & drained;
  assign end_step = (state == DONE) & (outstanding == '0) & (busy_seen[1:0] == '0) & drained;

  assign issue_enable = issue_ok & step_active;

  // jump to the lowest candidate row
  // the window and summary candidates of one bank never share a row, so a tie goes to the lower bank
  always_comb begin
    for (int k = 0; k < MAP_BANKS; k++) begin
      for (int i = 0; i < 2; i++) begin
        cand_valid[2*k+i] = above_valid[k][i];
        cand_exact[2*k+i] = above_exact[k][i];
        cand_block[2*k+i] = above_block[k][i];
      end
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      cand_pick[c] = cand_valid[c];
      for (int d = 0; d < CANDIDATES; d++) begin
        automatic logic [MAP_ROW_W-1:0] row_c = cand_block[c][BLOCK_W-1:BIT_W+BANK_W];
        automatic logic [MAP_ROW_W-1:0] row_d = cand_block[d][BLOCK_W-1:BIT_W+BANK_W];
        if (d != c && cand_valid[d] && (d < c ? row_d <= row_c : row_d < row_c)) begin
          cand_pick[c] = 1'b0;
        end
      end
    end
    jump_found = |cand_valid;
    jump_exact = |(cand_pick & cand_exact);
    jump_target = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      jump_target = jump_target | ({BLOCK_W{cand_pick[c]}} & cand_block[c]);
    end
  end

  // level lookup
  // the probe is the jump target in SEARCH and the end of the open level otherwise, so the level
  // above is known before the open one can close
  // entry 0 is always 0, so level 0 needs no compare
  always_comb begin
    probe_block = (state == SEARCH) ? lookup_block : scan_hi[BLOCK_W-1:0];
    for (int l = 0; l < LEVELS; l++) begin
      in_table[l] = (LEVEL_W + 1)'(l) < level_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 1; l < LEVELS; l++) begin
      at_or_below[l] <= in_table[l] & (level_table[l] <= probe_block);
    end
  end

  always_comb begin
    reached = {at_or_below, 1'b1};
    start_pick = reached & ~{1'b0, reached[LEVELS-1:1]};
    end_pick = {start_pick[LEVELS-2:0], 1'b0} & in_table;
    level_start = '0;
    level_next = '0;
    for (int l = 0; l < LEVELS; l++) begin
      level_start = level_start | ({BLOCK_W{start_pick[l]}} & level_table[l]);
      level_next = level_next | ({BLOCK_W{end_pick[l]}} & level_table[l]);
    end
    level_end = (end_pick != '0) ? {1'b0, level_next} : TOP;
  end

  // reset writes zeros through the write port, so the table flops need no reset gating
  always_comb begin
    table_data = rst ? '0 : tbl_wdata;
    for (int l = 0; l < LEVELS; l++) begin
      table_write[l] = rst | (tbl_we & (tbl_addr == LEVEL_W'(l)));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LEVELS; l++) begin
      if (table_write[l]) begin
        level_table[l] <= table_data;
      end
    end
  end

  assign lasts = 4'($countones(last_seen & {PORTS{link_up}}));

  // the carry into each group of four bits comes from registered all-ones flags of the groups below,
  // which keeps it off a chain through all 24 bits
  function automatic logic [23:0] incremented(input logic [23:0] value, input logic [5:0] group_ones,
                                               input logic carry);
    logic [5:0] group_carry;
    for (int g = 0; g < 6; g++) begin
      group_carry[g] = carry;
      for (int h = 0; h < g; h++) begin
        group_carry[g] = group_carry[g] & group_ones[h];
      end
    end
    for (int b = 0; b < 24; b++) begin
      automatic logic toggle = group_carry[b / 4];
      for (int i = 4 * (b / 4); i < b; i++) begin
        toggle = toggle & value[i];
      end
      incremented[b] = value[b] ^ toggle;
    end
  endfunction

  // counters
  assign count_add[0] = 5'(step_done);
  assign count_add[1] = 5'(issued_seen);
  assign count_add[2] = marks_seen;
  assign count_add[3] = 5'(marks_seen != '0);
  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      count_upper[n] = incremented(count[n][31:8], count_ones[n], count_carry[n]);
    end
  end

  assign step_count = count[0];
  assign issue_count = count[1];
  assign mark_count = count[2];
  assign mark_busy_cycles = count[3];


  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b0;
      link_up <= 1'b0;
      level_count <= (LEVEL_W + 1)'(1);
      start_seen <= 1'b0;
      pending <= 1'b0;
      step_active <= 1'b0;
      step_done <= 1'b0;
      start_dropped <= 1'b0;
      cur_half <= 1'b0;
      swap <= 1'b0;
      scan_open <= 1'b0;
      taken_clear <= 1'b0;
      state <= IDLE;
      range_age <= '0;
      level_used <= 1'b0;
      issue_ok <= 1'b0;
      issue_parity <= 1'b0;
      scan_parity <= 1'b0;
      scan_lo <= '0;
      scan_hi <= '0;
      outstanding <= '0;
      busy_seen <= '0;
      beats_seen <= 1'b0;
      intake_seen <= 1'b0;
      jump_valid <= 1'b0;
      jump_take <= '0;
      issued_seen <= '0;
      marks_seen <= '0;
      count_low <= '0;
      count_carry <= '0;
      count <= '0;
      count_ones <= '0;
      counting <= 1'b0;
    end else begin
      if (enable_set) begin
        enabled <= 1'b1;
      end
      link_up <= enabled;
      if (lcount_we) begin
        level_count <= lcount_wdata;
      end

      // step requests
      start_seen <= step_start & link_up;
      start_dropped <= start_seen & pending & ~begin_step;
      if (start_seen) begin
        pending <= 1'b1;
      end
      step_done <= end_step;
      swap <= begin_step;

      // busy bits of the other units, one cycle old
      busy_seen <= {1'b0, ret_busy} | walk_busy | mark_busy;
      beats_seen <= beats_in;
      intake_seen <= intake_busy;
      taken_clear <= ((state == OPEN) | (state == DRAIN)) & issue_ok & ~prev_busy;
      scan_open <= (state == OPEN) & ~close;

      // blocks out and counters
      outstanding <= outstanding + OUT_W'(issued_count) - OUT_W'(lasts);
      issued_seen <= issued_count;
      marks_seen <= marks_applied;

      // the carry of the low byte reaches the upper part a cycle later, and the low byte is read a cycle late to match
      counting <= count_add != '0;
      for (int n = 0; n < COUNTERS; n++) begin
        {count_carry[n], count_low[n]} <= {1'b0, count_low[n]} + 9'(count_add[n]);
        count[n] <= {count_upper[n], count_low[n]};
        for (int g = 0; g < 6; g++) begin
          count_ones[n][g] <= &count_upper[n][4*g +: 4];
        end
      end

      range_age <= (range_age == 2'd2) ? range_age : range_age + 2'd1;
      level_used <= used_now;
      jump_valid <= 1'b0;
      jump_take <= '0;
      if (~issue_ok & (outstanding == '0) & (state == OPEN)) begin
        issue_ok <= 1'b1;
        issue_parity <= scan_parity;
      end

      case (state)
        IDLE: begin
        end
        SETTLE: begin
          if (range_age == 2'd2) begin
            state <= JUMP;
          end
        end
        JUMP: begin
          if (~jump_found) begin
            state <= DONE;
          end else begin
            state <= SEARCH;
            lookup_block <= jump_target;
            scan_parity <= ~scan_parity;
            issue_parity <= ~scan_parity;
            issue_ok <= 1'b1;
            level_used <= jump_exact;
            if (jump_exact) begin
              jump_valid <= 1'b1;
              jump_block <= jump_target;
              jump_take[jump_target[BIT_W +: BANK_W]] <= 1'b1;
            end
          end
        end
        SEARCH: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= OPEN;
          scan_lo <= level_start;
          scan_hi <= level_end;
          range_age <= '0;
        end
        OPEN: begin
          if (close) begin
            if (used_now) begin
              state <= DRAIN;
            end else begin
              state <= JUMP;
            end
          end
        end
        DRAIN: begin
        end
        DONE: begin
          if (end_step) begin
            state <= IDLE;
            step_active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // the level above opens once every block of this one has been issued, with its end looked up
      // while this one was open
      if (advance) begin
        level_used <= 1'b0;
        if (scan_hi == TOP) begin
          state <= DONE;
        end else begin
          state <= OPEN;
          scan_lo <= scan_hi[BLOCK_W-1:0];
          scan_hi <= level_end;
          scan_parity <= ~scan_parity;
          issue_ok <= 1'b0;
          range_age <= '0;
        end
      end

      if (begin_step) begin
        pending <= start_seen;
        step_active <= 1'b1;
        cur_half <= ~cur_half;
        state <= SETTLE;
        scan_lo <= '0;
        scan_hi <= '0;
        range_age <= '0;
        level_used <= 1'b0;
        issue_ok <= 1'b0;
      end
    end
  end

  assign sched_idle = ~step_active & ~pending & ~beats_any & ~intake_busy & (walk_busy == '0)
                      & (mark_busy == '0) & (ret_busy == '0) & queues_empty;
  assign intake_pending = beats_any;
  assign clk_en = step_start | enable_set | tbl_we | lcount_we | start_seen | pending | step_active | step_done
                  | start_dropped | swap | taken_clear | (|last_seen) | (issued_count != '0) | (marks_applied != '0)
                  | (issued_seen != '0) | (marks_seen != '0) | counting
                  | (enabled != link_up) | (outstanding != '0) | jump_valid | (|jump_take);

endmodule
