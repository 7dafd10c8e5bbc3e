module ready_queues
  import evsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   link_up,
  output logic                                   clk_en,

  input  logic [MAP_BANKS-1:0][1:0]              ex_valid,
  input  logic [MAP_BANKS-1:0][1:0][BLOCK_W-1:0] ex_block,
  input  logic                                   jump_valid,
  input  logic [BLOCK_W-1:0]                     jump_block,
  output logic [MAP_BANKS-1:0][1:0]              rq_room,

  output logic [2*MAP_BANKS-1:0]                 head_valid,
  output logic [2*MAP_BANKS-1:0][BLOCK_W-1:0]    head_block,
  input  logic [2*MAP_BANKS-1:0]                 head_take,
  output logic                                   queues_empty
);

  assign clk_en = 1'b0;
  assign rq_room = '0;
  assign head_valid = '0;
  assign head_block = '0;
  assign queues_empty = 1'b1;

endmodule
