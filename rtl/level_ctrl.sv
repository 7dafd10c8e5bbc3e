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

  assign clk_en = 1'b0;
  assign link_up = 1'b0;
  assign step_done = 1'b0;
  assign level_table = '0;
  assign level_count = '0;
  assign enabled = 1'b0;
  assign sched_idle = 1'b1;
  assign step_active = 1'b0;
  assign intake_pending = 1'b0;
  assign start_dropped = 1'b0;
  assign step_count = '0;
  assign issue_count = '0;
  assign mark_count = '0;
  assign mark_busy_cycles = '0;
  assign intake_open = 1'b0;
  assign issue_parity = 1'b0;
  assign scan_parity = 1'b0;
  assign cur_half = 1'b0;
  assign swap = 1'b0;
  assign scan_open = 1'b0;
  assign scan_lo = '0;
  assign scan_hi = '0;
  assign taken_clear = 1'b0;
  assign jump_take = '0;
  assign jump_valid = 1'b0;
  assign jump_block = '0;
  assign issue_enable = 1'b0;

endmodule
