module issue_xbar
  import evsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   link_up,
  output logic                                   clk_en,

  input  logic                                   enabled,
  input  logic                                   issue_enable,
  input  logic [2*MAP_BANKS-1:0]                 head_valid,
  input  logic [2*MAP_BANKS-1:0][BLOCK_W-1:0]    head_block,
  output logic [2*MAP_BANKS-1:0]                 head_take,

  input  logic [PORTS-1:0]                       iss_credit,
  output logic [PORTS-1:0]                       iss_valid,
  output logic [PORTS*BLOCK_W-1:0]               iss_block,
  output logic                                   iss_link_up,
  output logic [3:0]                             issued_count
);

  assign clk_en = 1'b0;
  assign head_take = '0;
  assign iss_valid = '0;
  assign iss_block = '0;
  assign iss_link_up = 1'b0;
  assign issued_count = '0;

endmodule
