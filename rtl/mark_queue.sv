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

  assign clk_en = 1'b0;
  assign fw_take = '0;
  assign ret_lane_valid = '0;
  assign ret_lane_block = '0;
  assign ret_lane_next = '0;
  assign ret_lane_parity = '0;
  assign xchg_lane_valid = '0;
  assign xchg_lane_block = '0;
  assign queue_busy = '0;

endmodule
