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

  localparam int QUEUES = 2 * MAP_BANKS;
  localparam int DEPTH = 4;
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int BIT_W = $clog2(MAP_WORD_W);
  localparam int BANK_W = $clog2(MAP_BANKS);

  logic [QUEUES-1:0][DEPTH-1:0][BLOCK_W-1:0] entry;
  logic [QUEUES-1:0][FILL_W-1:0]            count;

  logic [QUEUES-1:0]                         in_valid;
  logic [QUEUES-1:0][BLOCK_W-1:0]            in_block;
  logic [QUEUES-1:0]                         push;

  // queue 2k takes the first block of bank k and any jump block of that bank
  always_comb begin
    for (int k = 0; k < MAP_BANKS; k++) begin
      for (int j = 0; j < 2; j++) begin
        in_valid[2*k+j] = ex_valid[k][j];
        in_block[2*k+j] = ex_block[k][j];
      end
      if (jump_valid && jump_block[BIT_W +: BANK_W] == BANK_W'(k)) begin
        in_valid[2*k] = 1'b1;
        in_block[2*k] = jump_block;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      head_valid[q] = (count[q] != '0) | in_valid[q];
      head_block[q] = (count[q] != '0) ? entry[q][0] : in_block[q];
      push[q] = in_valid[q] & ~(head_take[q] & (count[q] == '0));
      rq_room[q/2][q%2] = (32'(count[q]) + 32'(in_valid[q])) < DEPTH;
    end
    queues_empty = ~|in_valid;
    for (int q = 0; q < QUEUES; q++) begin
      queues_empty = queues_empty & (count[q] == '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      automatic logic pop = head_take[q] & (count[q] != '0);
      automatic logic [FILL_W-1:0] fill = pop ? count[q] - FILL_W'(1) : count[q];
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          entry[q][i] <= (i + 1 < DEPTH) ? entry[q][(i + 1) % DEPTH] : '0;
        end
        if (push[q] && FILL_W'(i) == fill) begin
          entry[q][i] <= in_block[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      count <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        count[q] <= count[q] - FILL_W'(head_take[q] & (count[q] != '0)) + FILL_W'(push[q]);
      end
    end
  end

  assign clk_en = ~queues_empty;

endmodule
