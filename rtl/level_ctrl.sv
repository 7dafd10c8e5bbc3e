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
  localparam int BIT_W = $clog2(MAP_WORD_W);
  localparam int BANK_W = $clog2(MAP_BANKS);
  localparam int OUT_W = 8;
  localparam logic [BLOCK_W:0] TOP = (BLOCK_W + 1)'(BLOCKS);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    JUMP,
    LOOKUP,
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
  logic [OUT_W-1:0]                  outstanding;
  logic [LEVEL_W-1:0]                scan_level;

  logic                              begin_step;
  logic [2:0]                        prev_busy_bits;
  logic                              prev_busy;
  logic                              close;
  logic                              used_now;
  logic                              drained;
  logic                              end_step;
  logic [CANDIDATES-1:0]             cand_valid;
  logic [CANDIDATES-1:0]             cand_exact;
  logic [CANDIDATES-1:0][BLOCK_W-1:0] cand_block;
  logic [CANDIDATES-1:0]             cand_win;
  logic                              jump_found;
  logic                              jump_exact;
  logic [BLOCK_W-1:0]                jump_target;
  logic [LEVELS-1:0]                 at_or_below;
  logic [LEVEL_W-1:0]                found_level;
  logic [BLOCK_W-1:0]                found_lo;
  logic [BLOCK_W:0]                  found_hi;
  logic [3:0]                        lasts;
  logic [3:0]                        issued_seen;
  logic [4:0]                        marks_seen;

  // step request and swap
  assign begin_step = link_up & pending & ~step_active & beats_in & ~intake_busy & ~walk_busy[2] & ~mark_busy[2];
  assign swap = begin_step;
  assign intake_open = begin_step;

  // the close of a level waits for the jobs of the level below, which carry the other parity
  assign prev_busy_bits = {1'b0, ret_busy} | walk_busy | mark_busy;
  assign prev_busy = prev_busy_bits[{1'b0, ~scan_parity}];
  assign close = (state == OPEN) & (range_age == 2'd3) & issue_ok & ~prev_busy & ~|range_busy;
  assign used_now = level_used | ~queues_empty | (issued_count != '0);
  assign drained = queues_empty & (issued_count == '0);
  assign end_step = (state == DONE) & (outstanding == '0) & (ret_busy == '0) & (walk_busy[1:0] == '0)
                    & (mark_busy[1:0] == '0) & drained;

  assign scan_open = (state == OPEN) & (range_age != 2'd0);
  assign taken_clear = ((state == OPEN) | (state == DRAIN)) & issue_ok & ~prev_busy;
  assign issue_enable = issue_ok & step_active;

  // magnitude compare as a tree of bit pairs, which keeps the jump within one cycle
  function automatic logic below(input logic [BLOCK_W-1:0] a, input logic [BLOCK_W-1:0] b);
    logic [15:0] less;
    logic [15:0] same;
    less = '0;
    same = '1;
    for (int i = 0; i < BLOCK_W; i++) begin
      less[i] = ~a[i] & b[i];
      same[i] = a[i] ~^ b[i];
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        less[i] = less[i + width] | (same[i + width] & less[i]);
        same[i] = same[i + width] & same[i];
      end
    end
    return less[0];
  endfunction

  // jump: the lowest candidate of every bank, all pairs compared at once
  always_comb begin
    for (int k = 0; k < MAP_BANKS; k++) begin
      for (int c = 0; c < 2; c++) begin
        cand_valid[2*k+c] = above_valid[k][c];
        cand_exact[2*k+c] = above_exact[k][c];
        cand_block[2*k+c] = above_block[k][c];
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      automatic logic wins = cand_valid[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j != i) begin
          if (cand_valid[j] && (j < i ? ~below(cand_block[i], cand_block[j]) : below(cand_block[j], cand_block[i]))) begin
            wins = 1'b0;
          end
        end
      end
      cand_win[i] = wins;
    end
    jump_found = |cand_valid;
    jump_exact = |(cand_win & cand_exact);
    jump_target = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (cand_win[i]) begin
        jump_target = jump_target | cand_block[i];
      end
    end
  end

  // level of a block: the last entry at or below it
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      at_or_below[l] = (l < int'(level_count)) & (level_table[l] <= lookup_block);
    end
    found_level = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (at_or_below[l]) begin
        found_level = LEVEL_W'(l);
      end
    end
    found_lo = level_table[found_level];
    found_hi = TOP;
    if (32'(found_level) + 1 < 32'(level_count)) begin
      found_hi = {1'b0, level_table[found_level + LEVEL_W'(1)]};
    end
  end

  assign lasts = 4'($countones(last_seen & {PORTS{link_up}}));

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b0;
      link_up <= 1'b0;
      level_table <= '0;
      level_count <= (LEVEL_W + 1)'(1);
      start_seen <= 1'b0;
      pending <= 1'b0;
      step_active <= 1'b0;
      step_done <= 1'b0;
      start_dropped <= 1'b0;
      cur_half <= 1'b0;
      state <= IDLE;
      range_age <= '0;
      level_used <= 1'b0;
      issue_ok <= 1'b0;
      issue_parity <= 1'b0;
      scan_parity <= 1'b0;
      scan_lo <= '0;
      scan_hi <= '0;
      scan_level <= '0;
      lookup_block <= '0;
      outstanding <= '0;
      jump_valid <= 1'b0;
      jump_take <= '0;
      step_count <= '0;
      issued_seen <= '0;
      marks_seen <= '0;
      issue_count <= '0;
      mark_count <= '0;
      mark_busy_cycles <= '0;
    end else begin
      if (enable_set) begin
        enabled <= 1'b1;
      end
      link_up <= enabled;
      if (tbl_we) begin
        level_table[tbl_addr] <= tbl_wdata;
      end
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

      // counters
      outstanding <= outstanding + OUT_W'(issued_count) - OUT_W'(lasts);
      step_count <= step_count + 32'(step_done);
      issued_seen <= issued_count;
      marks_seen <= marks_applied;
      issue_count <= issue_count + 32'(issued_seen);
      mark_count <= mark_count + 32'(marks_seen);
      mark_busy_cycles <= mark_busy_cycles + 32'(marks_seen != '0);

      range_age <= (range_age == 2'd3) ? range_age : range_age + 2'd1;
      level_used <= used_now;
      jump_valid <= 1'b0;
      jump_take <= '0;
      if (~issue_ok & (outstanding == '0) & ((state == LOOKUP) | (state == OPEN) | (state == DRAIN))) begin
        issue_ok <= 1'b1;
        issue_parity <= scan_parity;
      end

      case (state)
        IDLE: begin
        end
        SETTLE: begin
          if (range_age == 2'd3) begin
            state <= JUMP;
          end
        end
        JUMP: begin
          if (~jump_found) begin
            state <= DONE;
          end else begin
            state <= LOOKUP;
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
        LOOKUP: begin
          state <= OPEN;
          scan_level <= found_level;
          scan_lo <= found_lo;
          scan_hi <= found_hi;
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
          if (drained) begin
            level_used <= 1'b0;
            if (scan_hi == TOP) begin
              state <= DONE;
            end else begin
              state <= LOOKUP;
              lookup_block <= scan_hi[BLOCK_W-1:0];
              scan_parity <= ~scan_parity;
              issue_ok <= 1'b0;
            end
          end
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
                  | start_dropped | (|last_seen) | (issued_count != '0) | (marks_applied != '0) | (issued_seen != '0)
                  | (marks_seen != '0)
                  | (enabled != link_up) | (outstanding != '0) | jump_valid | (|jump_take);

endmodule
