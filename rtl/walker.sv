module walker
  import evsched_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  output logic                                 clk_en,

  input  logic [WALK_BANKS-1:0]                xc_valid,
  input  logic [WALK_BANKS-1:0][CONE_W-1:0]    xc_cone,
  output logic [WALK_BANKS-1:0]                xc_ready,

  input  logic [WALK_BANKS-1:0]                rc_valid,
  input  logic [WALK_BANKS-1:0][CONE_W-1:0]    rc_cone,
  input  logic [WALK_BANKS-1:0]                rc_parity,
  output logic [WALK_BANKS-1:0]                rc_ready,

  output logic [WALK_BANKS-1:0]                fw_valid,
  output logic [WALK_BANKS-1:0][WORD_W-1:0]    fw_word,
  output logic [WALK_BANKS-1:0]                fw_return,
  output logic [WALK_BANKS-1:0]                fw_parity,
  input  logic [WALK_BANKS-1:0]                fw_take,
  output logic [2:0]                           walk_busy,

  input  logic                                 list_we,
  input  logic                                 list_re,
  input  logic [CONE_W-1:0]                    list_cone,
  input  logic [WORD_W-1:0]                    list_wdata,
  output logic                                 list_rvalid,
  output logic [WORD_W-1:0]                    list_rdata,
  output logic                                 continue_error
);

  localparam int BANK_W = $clog2(WALK_BANKS);

  logic [WALK_BANKS-1:0]                       cont_valid;
  logic [WALK_BANKS-1:0][CONE_W-1:0]           cont_cone;
  logic [WALK_BANKS-1:0]                       cont_return;
  logic [WALK_BANKS-1:0]                       cont_parity;
  logic [WALK_BANKS-1:0][BANK_W-1:0]           cont_origin;
  logic [WALK_BANKS-1:0]                       cont_ready;
  logic [WALK_BANKS-1:0]                       chain_end;
  logic [WALK_BANKS-1:0][BANK_W-1:0]           chain_end_origin;
  logic [WALK_BANKS-1:0][1:0]                  chains_ended;
  logic [WALK_BANKS-1:0][WORD_W-1:0]           ram_rdata;
  logic [WALK_BANKS-1:0][2:0]                  bank_busy;
  logic [WALK_BANKS-1:0]                       bank_error;
  logic [WALK_BANKS-1:0]                       bank_clk_en;
  logic [WALK_BANKS-1:0]                       bank_list_we;
  logic [WALK_BANKS-1:0]                       bank_list_re;
  logic                                        list_pending;
  logic [BANK_W-1:0]                           list_bank;

  // chains end at any bank and are counted back at their origin
  always_comb begin
    for (int b = 0; b < WALK_BANKS; b++) begin
      chains_ended[b] = '0;
      for (int k = 0; k < WALK_BANKS; k++) begin
        if (chain_end[k] & (chain_end_origin[k] == BANK_W'(b))) begin
          chains_ended[b] = chains_ended[b] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < WALK_BANKS; b++) begin
      bank_list_we[b] = list_we & (list_cone[BANK_W-1:0] == BANK_W'(b));
      bank_list_re[b] = list_re & (list_cone[BANK_W-1:0] == BANK_W'(b));
    end
  end

  for (genvar b = 0; b < WALK_BANKS; b++) begin : g_bank
    localparam int PREV = (b + WALK_BANKS - 1) % WALK_BANKS;

    walker_bank #(.BANK(b)) u_bank (
      .clk              (clk),
      .rst              (rst),
      .rc_valid         (rc_valid[b]),
      .rc_cone          (rc_cone[b]),
      .rc_parity        (rc_parity[b]),
      .rc_ready         (rc_ready[b]),
      .xc_valid         (xc_valid[b]),
      .xc_cone          (xc_cone[b]),
      .xc_ready         (xc_ready[b]),
      .cin_valid        (cont_valid[PREV]),
      .cin_cone         (cont_cone[PREV]),
      .cin_return       (cont_return[PREV]),
      .cin_parity       (cont_parity[PREV]),
      .cin_origin       (cont_origin[PREV]),
      .cin_ready        (cont_ready[PREV]),
      .cout_valid       (cont_valid[b]),
      .cout_cone        (cont_cone[b]),
      .cout_return      (cont_return[b]),
      .cout_parity      (cont_parity[b]),
      .cout_origin      (cont_origin[b]),
      .cout_ready       (cont_ready[b]),
      .chain_end        (chain_end[b]),
      .chain_end_origin (chain_end_origin[b]),
      .chains_ended     (chains_ended[b]),
      .list_we          (bank_list_we[b]),
      .list_re          (bank_list_re[b]),
      .list_row         (list_cone[CONE_W-1:BANK_W]),
      .list_wdata       (list_wdata),
      .ram_rdata        (ram_rdata[b]),
      .fw_valid         (fw_valid[b]),
      .fw_word          (fw_word[b]),
      .fw_return        (fw_return[b]),
      .fw_parity        (fw_parity[b]),
      .fw_take          (fw_take[b]),
      .busy             (bank_busy[b]),
      .continue_error   (bank_error[b]),
      .clk_en           (bank_clk_en[b])
    );
  end

  // list reads return one cycle after list_re
  always_ff @(posedge clk) begin
    if (rst) begin
      list_pending <= 1'b0;
      list_bank <= '0;
    end else begin
      list_pending <= list_re;
      if (list_re) begin
        list_bank <= list_cone[BANK_W-1:0];
      end
    end
  end

  assign list_rvalid = list_pending;
  assign list_rdata = ram_rdata[list_bank];

  always_comb begin
    walk_busy = '0;
    for (int b = 0; b < WALK_BANKS; b++) begin
      walk_busy = walk_busy | bank_busy[b];
    end
  end

  assign continue_error = |bank_error;
  assign clk_en = (|bank_clk_en) | list_pending;

endmodule
