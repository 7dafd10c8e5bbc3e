module return_ports
  import evsched_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 link_up,
  output logic                                 clk_en,

  input  logic [PORTS-1:0]                     ret_valid,
  input  logic [PORTS*CONE_W-1:0]              ret_cone,
  input  logic [PORTS-1:0]                     ret_changed,
  input  logic [PORTS-1:0]                     ret_last,
  output logic [PORTS-1:0]                     ret_credit,

  input  logic                                 issue_parity,
  output logic [PORTS-1:0]                     last_seen,
  output logic [1:0]                           ret_busy,

  output logic [WALK_BANKS-1:0]                rc_valid,
  output logic [WALK_BANKS-1:0][CONE_W-1:0]    rc_cone,
  output logic [WALK_BANKS-1:0]                rc_parity,
  input  logic [WALK_BANKS-1:0]                rc_ready
);

  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int BANK_W = $clog2(WALK_BANKS);

  logic [PORTS-1:0]                           head_valid;
  logic [PORTS-1:0][CONE_W-1:0]               head_cone;
  logic [PORTS-1:0]                           head_parity;
  logic [PORTS-1:0][WALK_BANKS-1:0]           head_bank;
  logic [PORTS-1:0][DEPTH-1:0][CONE_W-1:0]    fifo_cone;
  logic [PORTS-1:0][DEPTH-1:0]                fifo_parity;
  logic [PORTS-1:0][DEPTH-1:0]                fifo_used;
  logic [PORTS-1:0][PTR_W-1:0]                write_ptr;
  logic [PORTS-1:0][PTR_W-1:0]                read_ptr;
  logic [PORTS-1:0][PTR_W:0]                  credits_owed;
  logic                                       linked;
  logic [WALK_BANKS-1:0][PORTS-1:0]           rr_mask;

  logic [PORTS-1:0]                           push;
  logic [PORTS-1:0]                           bare_last;
  logic [PORTS-1:0]                           pop;
  logic [PORTS-1:0]                           popped;
  logic [PORTS-1:0]                           body_empty;
  logic [PORTS-1:0][CONE_W-1:0]               body_cone;
  logic [PORTS-1:0]                           body_parity;
  logic [PORTS-1:0]                           body_write;
  logic [PORTS-1:0][CONE_W-1:0]               port_cone;
  logic [WALK_BANKS-1:0][PORTS-1:0]           request;
  logic [WALK_BANKS-1:0][PORTS-1:0]           grant;
  logic [WALK_BANKS-1:0][PORTS-1:0]           masked;
  logic [WALK_BANKS-1:0][PORTS-1:0]           chosen;
  logic [WALK_BANKS-1:0][PORTS-1:0]           above;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      push[p] = link_up & ret_valid[p] & ret_changed[p];
      bare_last[p] = link_up & ret_valid[p] & ~ret_changed[p];
      port_cone[p] = ret_cone[p*CONE_W +: CONE_W];
      body_empty[p] = ~|fifo_used[p];
      body_cone[p] = fifo_cone[p][read_ptr[p]];
      body_parity[p] = fifo_parity[p][read_ptr[p]];
      body_write[p] = push[p] & head_valid[p];
    end
  end

  // round robin over ports, per walker bank: ports above the last grant first
  always_comb begin
    for (int b = 0; b < WALK_BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = head_valid[p] & head_bank[p][b];
      end
      masked[b] = request[b] & rr_mask[b];
      chosen[b] = (|masked[b]) ? masked[b] : request[b];
      for (int p = 0; p < PORTS; p++) begin
        grant[b][p] = chosen[b][p] & ~|(chosen[b] & PORTS'((1 << p) - 1));
        above[b][p] = |(grant[b] & PORTS'((1 << p) - 1));
      end
      rc_valid[b] = |request[b];
      rc_cone[b] = '0;
      rc_parity[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        rc_cone[b] = rc_cone[b] | ({CONE_W{grant[b][p]}} & head_cone[p]);
        rc_parity[b] = rc_parity[b] | (grant[b][p] & head_parity[p]);
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < WALK_BANKS; b++) begin
      pop = pop | (grant[b] & {PORTS{rc_ready[b]}});
    end
  end

  // the head of each fifo is a register of its own, so that arbitration starts from flops
  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      head_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (~head_valid[p] | pop[p]) begin
          head_valid[p] <= ~body_empty[p] | push[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (~head_valid[p] | pop[p]) begin
        if (~body_empty[p]) begin
          head_cone[p] <= body_cone[p];
          head_parity[p] <= body_parity[p];
          head_bank[p] <= WALK_BANKS'(1) << body_cone[p][BANK_W-1:0];
        end else begin
          head_cone[p] <= port_cone[p];
          head_parity[p] <= issue_parity;
          head_bank[p] <= WALK_BANKS'(1) << port_cone[p][BANK_W-1:0];
        end
      end
    end
  end

  // the rest of the fifo is written straight from the port
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (body_write[p]) begin
        fifo_cone[p][write_ptr[p]] <= port_cone[p];
        fifo_parity[p][write_ptr[p]] <= issue_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      fifo_used <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (body_write[p] & ~(pop[p] & body_empty[p])) begin
          fifo_used[p][write_ptr[p]] <= 1'b1;
          write_ptr[p] <= write_ptr[p] + 1'b1;
        end
        if (pop[p] & ~body_empty[p]) begin
          fifo_used[p][read_ptr[p]] <= 1'b0;
          read_ptr[p] <= read_ptr[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask <= '1;
    end else begin
      for (int b = 0; b < WALK_BANKS; b++) begin
        if (rc_valid[b] & rc_ready[b]) begin
          rr_mask[b] <= above[b];
        end
      end
    end
  end

  // credits: four after link up, then one per freed entry, counted a cycle after the pop
  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      linked <= 1'b0;
      popped <= '0;
      credits_owed <= '0;
      ret_credit <= '0;
    end else begin
      linked <= 1'b1;
      popped <= pop;
      for (int p = 0; p < PORTS; p++) begin
        if (~linked) begin
          credits_owed[p] <= (PTR_W + 1)'(DEPTH);
        end else begin
          credits_owed[p] <= credits_owed[p]
                           - (PTR_W + 1)'(credits_owed[p] != '0)
                           + (PTR_W + 1)'(popped[p])
                           + (PTR_W + 1)'(bare_last[p]);
        end
        ret_credit[p] <= credits_owed[p] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      last_seen <= '0;
    end else begin
      last_seen <= ret_valid & ret_last;
    end
  end

  always_comb begin
    ret_busy = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (head_valid[p]) begin
        ret_busy[head_parity[p]] = 1'b1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (fifo_used[p][e]) begin
          ret_busy[fifo_parity[p][e]] = 1'b1;
        end
      end
    end
  end

  assign clk_en = (link_up & (|ret_valid))
                | (|head_valid)
                | (|fifo_used)
                | (|credits_owed)
                | (|popped)
                | (|ret_credit)
                | (|last_seen)
                | (link_up ^ linked);

endmodule
