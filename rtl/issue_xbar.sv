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
  localparam int PORT_W = $clog2(PORTS);
  localparam int CREDIT_W = 4;

  logic [PORTS-1:0]                  credit_in;
  logic [PORTS-1:0][CREDIT_W-1:0]    credit;
  logic [PORTS-1:0]                  credit_held;
  logic [PORT_W-1:0]                 rotate;

  logic [QUEUES-1:0]                 offered;
  logic [PORTS-1:0]                  grant;
  logic [QUEUES-1:0][PORT_W-1:0]     target;
  logic [PORTS-1:0][PORT_W-1:0]      source;

  // queue q is offered port q + rotate, and the rotation moves every cycle, so a queue whose
  // port has no credit tries another one in the next cycle; the sums are unsigned vectors,
  // because a size cast of an int stays signed and would index below zero
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      target[q] = PORT_W'(q) + rotate;
      offered[q] = credit_held[target[q]];
      head_take[q] = head_valid[q] & issue_enable & link_up & offered[q];
    end
    for (int p = 0; p < PORTS; p++) begin
      source[p] = PORT_W'(p) - rotate;
      grant[p] = head_take[source[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= '0;
      credit <= '0;
      credit_held <= '0;
      rotate <= '0;
      iss_valid <= '0;
      iss_link_up <= 1'b0;
    end else begin
      iss_link_up <= enabled;
      credit_in <= iss_credit & {PORTS{link_up}};
      iss_valid <= grant;
      rotate <= rotate + PORT_W'(1);
      for (int p = 0; p < PORTS; p++) begin
        automatic logic [CREDIT_W-1:0] next = credit[p] + CREDIT_W'(credit_in[p]) - CREDIT_W'(grant[p]);
        credit[p] <= next;
        credit_held[p] <= next != '0;
      end
      if (~link_up) begin
        credit <= '0;
        credit_held <= '0;
        credit_in <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        iss_block[p*BLOCK_W +: BLOCK_W] <= head_block[source[p]];
      end
    end
  end

  assign issued_count = 4'($countones(iss_valid));
  assign clk_en = (|head_valid) | (|iss_credit) | (|credit_in) | (|iss_valid) | (enabled != iss_link_up);

endmodule
