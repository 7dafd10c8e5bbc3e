module bitmap_bank
  import evsched_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   link_up,
  output logic                                   clk_en,

  input  logic                                   mk_valid,
  input  logic                                   mk_half,
  input  logic [MAP_ROW_W-1:0]                   mk_row,
  input  logic [MAP_WORD_W-1:0]                  mk_mask,

  input  logic                                   cur_half,
  input  logic                                   swap,
  input  logic                                   scan_open,
  input  logic [BLOCK_W-1:0]                     scan_lo,
  input  logic [BLOCK_W:0]                       scan_hi,
  input  logic                                   taken_clear,
  output logic                                   range_busy,

  output logic [1:0]                             above_valid,
  output logic [1:0]                             above_exact,
  output logic [1:0][BLOCK_W-1:0]                above_block,
  input  logic                                   jump_take,
  input  logic [BLOCK_W-1:0]                     jump_block,

  input  logic [1:0]                             rq_room,
  output logic [1:0]                             ex_valid,
  output logic [1:0][BLOCK_W-1:0]                ex_block
);

  assign clk_en = 1'b0;
  assign range_busy = 1'b0;
  assign above_valid = '0;
  assign above_exact = '0;
  assign above_block = '0;
  assign ex_valid = '0;
  assign ex_block = '0;

endmodule
