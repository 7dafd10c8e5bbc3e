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

  localparam int QUEUES = 2 * MAP_BANKS;
  localparam int QUEUE_W = $clog2(QUEUES);
  localparam int PORT_W = $clog2(PORTS);
  localparam int CREDIT_W = 4;
  localparam int RANK_W = $clog2(QUEUES + PORTS + 1);

  logic [PORTS-1:0]                  credit_in;
  logic [PORTS-1:0][CREDIT_W-1:0]    credit;
  logic [PORT_W-1:0]                 rr;

  logic [QUEUES-1:0]                 request;
  logic [PORTS-1:0]                  open_port;
  logic [QUEUES-1:0][RANK_W-1:0]     request_rank;
  logic [PORTS-1:0][RANK_W-1:0]      port_rank;
  logic [PORTS-1:0]                  grant;
  logic [PORTS-1:0][QUEUE_W-1:0]     grant_queue;

  // the i-th requesting queue gets the i-th port with a credit, both counted from rr
  always_comb begin
    request = head_valid & {QUEUES{issue_enable & link_up}};
    for (int p = 0; p < PORTS; p++) begin
      open_port[p] = link_up & (credit[p] != '0);
    end
    for (int i = 0; i < QUEUES; i++) begin
      automatic int rank = 0;
      for (int j = 0; j < QUEUES; j++) begin
        automatic int ahead = (j - int'(rr) + QUEUES) % QUEUES;
        automatic int position = (i - int'(rr) + QUEUES) % QUEUES;
        if (ahead < position && request[j]) begin
          rank = rank + 1;
        end
      end
      request_rank[i] = RANK_W'(rank);
    end
    for (int p = 0; p < PORTS; p++) begin
      automatic int rank = 0;
      for (int j = 0; j < PORTS; j++) begin
        automatic int ahead = (j - int'(rr) + PORTS) % PORTS;
        automatic int position = (p - int'(rr) + PORTS) % PORTS;
        if (ahead < position && open_port[j]) begin
          rank = rank + 1;
        end
      end
      port_rank[p] = RANK_W'(rank);
    end
    grant = '0;
    grant_queue = '0;
    head_take = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (open_port[p] && request[q] && port_rank[p] == request_rank[q]) begin
          grant[p] = 1'b1;
          grant_queue[p] = QUEUE_W'(q);
          head_take[q] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= '0;
      credit <= '0;
      rr <= '0;
      iss_valid <= '0;
      iss_link_up <= 1'b0;
    end else begin
      iss_link_up <= enabled;
      credit_in <= iss_credit & {PORTS{link_up}};
      iss_valid <= grant;
      if (|grant) begin
        rr <= rr + PORT_W'(1);
      end
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= credit[p] + CREDIT_W'(credit_in[p]) - CREDIT_W'(grant[p]);
      end
      if (~link_up) begin
        credit <= '0;
        credit_in <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        iss_block[p*BLOCK_W +: BLOCK_W] <= head_block[grant_queue[p]];
      end
    end
  end

  assign issued_count = 4'($countones(iss_valid));
  assign clk_en = (|head_valid) | (|iss_credit) | (|credit_in) | (|iss_valid) | (enabled != iss_link_up);

endmodule
