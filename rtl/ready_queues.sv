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

  localparam int PTR_W = $clog2(DEPTH);

  logic [QUEUES-1:0][DEPTH-1:0][BLOCK_W-1:0] entry;
  logic [QUEUES-1:0][PTR_W-1:0]              read_ptr;
  logic [QUEUES-1:0][PTR_W-1:0]              write_ptr;
  logic [QUEUES-1:0][FILL_W-1:0]             count;

  logic [QUEUES-1:0]                         in_valid;
  logic [QUEUES-1:0][BLOCK_W-1:0]            in_block;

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
      head_block[q] = (count[q] != '0) ? entry[q][read_ptr[q]] : in_block[q];
      rq_room[q/2][q%2] = (32'(count[q]) + 32'(in_valid[q])) < DEPTH;
    end
    queues_empty = ~|in_valid;
    for (int q = 0; q < QUEUES; q++) begin
      queues_empty = queues_empty & (count[q] == '0);
    end
  end

  // an incoming block is always stored, so only the pointers wait for the issue decision
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (in_valid[q]) begin
        entry[q][write_ptr[q]] <= in_block[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        write_ptr[q] <= write_ptr[q] + PTR_W'(in_valid[q]);
        read_ptr[q] <= read_ptr[q] + PTR_W'(head_take[q]);
        count[q] <= count[q] + FILL_W'(in_valid[q]) - FILL_W'(head_take[q]);
      end
    end
  end

  assign clk_en = ~queues_empty;

endmodule
