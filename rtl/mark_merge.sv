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

  assign clk_en = 1'b0;
  assign ret_lane_take = 1'b0;
  assign xchg_lane_take = 1'b0;
  assign mk_valid = '0;
  assign mk_half = '0;
  assign mk_row = '0;
  assign mk_mask = '0;
  assign mark_busy = queue_busy;
  assign marks_applied = '0;

endmodule
