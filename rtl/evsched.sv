module evsched
  import evsched_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,

  input  logic                         xchg_valid,
  input  logic [BEAT_W-1:0]            xchg_data,
  output logic                         xchg_ready,
  output logic                         xchg_link_up,

  input  logic [PORTS-1:0]             ret_valid,
  input  logic [PORTS*CONE_W-1:0]      ret_cone,
  input  logic [PORTS-1:0]             ret_changed,
  input  logic [PORTS-1:0]             ret_last,
  output logic [PORTS-1:0]             ret_credit,

  output logic [PORTS-1:0]             iss_valid,
  output logic [PORTS*BLOCK_W-1:0]     iss_block,
  output logic                         iss_link_up,
  input  logic [PORTS-1:0]             iss_credit,

  input  logic                         step_start,
  output logic                         step_done,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [16:0]                  scan_in,
  output logic [16:0]                  scan_out
);

  // resets and always-on branch
  logic                                clk_aon;
  logic                                core_rst_n;
  logic                                rst;
  logic                                reg_rst_n_sync;
  logic                                reg_rst;
  logic                                reg_rst_core_n;
  logic                                reg_rst_core;
  logic                                aon_enable;

  // gated branches
  logic                                clk_intake;
  logic                                clk_walker;
  logic                                clk_ret;
  logic                                clk_mark;
  logic [MAP_BANKS-1:0]                clk_bank;
  logic                                clk_level;
  logic                                clk_issue;
  logic                                clk_reg;

  logic                                intake_clk_en;
  logic                                walker_clk_en;
  logic                                ret_clk_en;
  logic                                queue_clk_en;
  logic                                merge_clk_en;
  logic [MAP_BANKS-1:0]                bank_clk_en;
  logic                                level_clk_en;
  logic                                ready_clk_en;
  logic                                issue_clk_en;
  logic                                reg_clk_en;

  logic                                link_up;

  // intake and walker
  logic                                intake_open;
  logic                                beats_in;
  logic                                beats_any;
  logic                                intake_busy;
  logic [WALK_BANKS-1:0]               xc_valid;
  logic [WALK_BANKS-1:0][CONE_W-1:0]   xc_cone;
  logic [WALK_BANKS-1:0]               xc_ready;

  // returns
  logic                                issue_parity;
  logic [PORTS-1:0]                    last_seen;
  logic [1:0]                          ret_busy;
  logic [WALK_BANKS-1:0]               rc_valid;
  logic [WALK_BANKS-1:0][CONE_W-1:0]   rc_cone;
  logic [WALK_BANKS-1:0]               rc_parity;
  logic [WALK_BANKS-1:0]               rc_ready;

  // fanout words
  logic [WALK_BANKS-1:0]               fw_valid;
  logic [WALK_BANKS-1:0][WORD_W-1:0]   fw_word;
  logic [WALK_BANKS-1:0]               fw_return;
  logic [WALK_BANKS-1:0]               fw_parity;
  logic [WALK_BANKS-1:0]               fw_take;
  logic [2:0]                          walk_busy;

  // list access
  logic                                list_we;
  logic                                list_re;
  logic [CONE_W-1:0]                   list_cone;
  logic [WORD_W-1:0]                   list_wdata;
  logic                                list_rvalid;
  logic [WORD_W-1:0]                   list_rdata;
  logic                                continue_error;

  // mark network
  logic [MARK_LANES-1:0]               ret_lane_valid;
  logic [MARK_LANES-1:0][BLOCK_W-1:0]  ret_lane_block;
  logic [MARK_LANES-1:0]               ret_lane_next;
  logic [MARK_LANES-1:0]               ret_lane_parity;
  logic                                ret_lane_take;
  logic [MARK_LANES-1:0]               xchg_lane_valid;
  logic [MARK_LANES-1:0][BLOCK_W-1:0]  xchg_lane_block;
  logic                                xchg_lane_take;
  logic [2:0]                          queue_busy;
  logic [2:0]                          mark_busy;
  logic [4:0]                          marks_applied;
  logic                                scan_parity;
  logic [MAP_BANKS-1:0]                mk_valid;
  logic [MAP_BANKS-1:0]                mk_half;
  logic [MAP_BANKS-1:0][MAP_ROW_W-1:0] mk_row;
  logic [MAP_BANKS-1:0][MAP_WORD_W-1:0] mk_mask;

  // bitmap banks and scan control
  logic                                cur_half;
  logic                                swap;
  logic                                scan_open;
  logic [BLOCK_W-1:0]                  scan_lo;
  logic [BLOCK_W:0]                    scan_hi;
  logic                                taken_clear;
  logic [MAP_BANKS-1:0]                range_busy;
  logic [MAP_BANKS-1:0][1:0]           above_valid;
  logic [MAP_BANKS-1:0][1:0]           above_exact;
  logic [MAP_BANKS-1:0][1:0][BLOCK_W-1:0] above_block;
  logic [MAP_BANKS-1:0]                jump_take;
  logic                                jump_valid;
  logic [BLOCK_W-1:0]                  jump_block;
  logic [MAP_BANKS-1:0][1:0]           rq_room;
  logic [MAP_BANKS-1:0][1:0]           ex_valid;
  logic [MAP_BANKS-1:0][1:0][BLOCK_W-1:0] ex_block;

  // ready queues and issue
  logic [2*MAP_BANKS-1:0]              head_valid;
  logic [2*MAP_BANKS-1:0][BLOCK_W-1:0] head_block;
  logic [2*MAP_BANKS-1:0]              head_take;
  logic                                queues_empty;
  logic                                issue_enable;
  logic [3:0]                          issued_count;

  // register port towards level control
  logic                                tbl_we;
  logic [LEVEL_W-1:0]                  tbl_addr;
  logic [BLOCK_W-1:0]                  tbl_wdata;
  logic                                lcount_we;
  logic [LEVEL_W:0]                    lcount_wdata;
  logic                                enable_set;
  logic [LEVELS-1:0][BLOCK_W-1:0]      level_table;
  logic [LEVEL_W:0]                    level_count;
  logic                                enabled;
  logic                                sched_idle;
  logic                                step_active;
  logic                                intake_pending;
  logic                                start_dropped;
  logic [31:0]                         step_count;
  logic [31:0]                         issue_count;
  logic [31:0]                         mark_count;
  logic [31:0]                         mark_busy_cycles;

  // reset synchronizers
  reset_sync u_rst_sync (
    .clk       (clk_aon),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  reset_sync u_reg_rst_core_sync (
    .clk       (clk_aon),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_core_n)
  );

  assign rst = ~core_rst_n;
  assign reg_rst = ~reg_rst_n_sync;
  assign reg_rst_core = ~reg_rst_core_n;

  // the always-on enable is a register so that the timer sees a real gate enable
  always_ff @(posedge clk_aon) begin
    if (rst) begin
      aon_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk_aon) begin
    if (rst) begin
      xchg_link_up <= 1'b0;
    end else begin
      xchg_link_up <= enabled;
    end
  end

  // root-level clock gates
  clock_gate u_cg_aon (
    .clk       (clk),
    .enable    (aon_enable | rst),
    .test_mode (test_mode),
    .gclk      (clk_aon)
  );

  clock_gate u_cg_intake (
    .clk       (clk),
    .enable    (intake_clk_en | rst),
    .test_mode (test_mode),
    .gclk      (clk_intake)
  );

  clock_gate u_cg_walker (
    .clk       (clk),
    .enable    (walker_clk_en | rst),
    .test_mode (test_mode),
    .gclk      (clk_walker)
  );

  clock_gate u_cg_ret (
    .clk       (clk),
    .enable    (ret_clk_en | rst),
    .test_mode (test_mode),
    .gclk      (clk_ret)
  );

  clock_gate u_cg_mark (
    .clk       (clk),
    .enable    (queue_clk_en | merge_clk_en | rst),
    .test_mode (test_mode),
    .gclk      (clk_mark)
  );

  for (genvar k = 0; k < MAP_BANKS; k++) begin : g_bank
    clock_gate u_cg (
      .clk       (clk),
      .enable    (bank_clk_en[k] | rst),
      .test_mode (test_mode),
      .gclk      (clk_bank[k])
    );
  end

  clock_gate u_cg_level (
    .clk       (clk),
    .enable    (level_clk_en | rst),
    .test_mode (test_mode),
    .gclk      (clk_level)
  );

  clock_gate u_cg_issue (
    .clk       (clk),
    .enable    (ready_clk_en | issue_clk_en | rst),
    .test_mode (test_mode),
    .gclk      (clk_issue)
  );

  clock_gate u_cg_reg (
    .clk       (clk),
    .enable    (reg_clk_en | rst | reg_rst_core),
    .test_mode (test_mode),
    .gclk      (clk_reg)
  );

  // units
  intake u_intake (
    .clk         (clk_intake),
    .rst         (rst),
    .link_up     (link_up),
    .clk_en      (intake_clk_en),
    .xchg_valid  (xchg_valid),
    .xchg_data   (xchg_data),
    .xchg_ready  (xchg_ready),
    .intake_open (intake_open),
    .beats_in    (beats_in),
    .beats_any   (beats_any),
    .intake_busy (intake_busy),
    .xc_valid    (xc_valid),
    .xc_cone     (xc_cone),
    .xc_ready    (xc_ready)
  );

  return_ports u_ret (
    .clk          (clk_ret),
    .rst          (rst),
    .link_up      (link_up),
    .clk_en       (ret_clk_en),
    .ret_valid    (ret_valid),
    .ret_cone     (ret_cone),
    .ret_changed  (ret_changed),
    .ret_last     (ret_last),
    .ret_credit   (ret_credit),
    .issue_parity (issue_parity),
    .last_seen    (last_seen),
    .ret_busy     (ret_busy),
    .rc_valid     (rc_valid),
    .rc_cone      (rc_cone),
    .rc_parity    (rc_parity),
    .rc_ready     (rc_ready)
  );

  walker u_walker (
    .clk            (clk_walker),
    .rst            (rst),
    .clk_en         (walker_clk_en),
    .xc_valid       (xc_valid),
    .xc_cone        (xc_cone),
    .xc_ready       (xc_ready),
    .rc_valid       (rc_valid),
    .rc_cone        (rc_cone),
    .rc_parity      (rc_parity),
    .rc_ready       (rc_ready),
    .fw_valid       (fw_valid),
    .fw_word        (fw_word),
    .fw_return      (fw_return),
    .fw_parity      (fw_parity),
    .fw_take        (fw_take),
    .walk_busy      (walk_busy),
    .list_we        (list_we),
    .list_re        (list_re),
    .list_cone      (list_cone),
    .list_wdata     (list_wdata),
    .list_rvalid    (list_rvalid),
    .list_rdata     (list_rdata),
    .continue_error (continue_error)
  );

  mark_queue u_mq (
    .clk             (clk_mark),
    .rst             (rst),
    .link_up         (link_up),
    .clk_en          (queue_clk_en),
    .fw_valid        (fw_valid),
    .fw_word         (fw_word),
    .fw_return       (fw_return),
    .fw_parity       (fw_parity),
    .fw_take         (fw_take),
    .ret_lane_valid  (ret_lane_valid),
    .ret_lane_block  (ret_lane_block),
    .ret_lane_next   (ret_lane_next),
    .ret_lane_parity (ret_lane_parity),
    .ret_lane_take   (ret_lane_take),
    .xchg_lane_valid (xchg_lane_valid),
    .xchg_lane_block (xchg_lane_block),
    .xchg_lane_take  (xchg_lane_take),
    .queue_busy      (queue_busy)
  );

  mark_merge u_mm (
    .clk             (clk_mark),
    .rst             (rst),
    .link_up         (link_up),
    .clk_en          (merge_clk_en),
    .ret_lane_valid  (ret_lane_valid),
    .ret_lane_block  (ret_lane_block),
    .ret_lane_next   (ret_lane_next),
    .ret_lane_parity (ret_lane_parity),
    .ret_lane_take   (ret_lane_take),
    .xchg_lane_valid (xchg_lane_valid),
    .xchg_lane_block (xchg_lane_block),
    .xchg_lane_take  (xchg_lane_take),
    .queue_busy      (queue_busy),
    .scan_parity     (scan_parity),
    .scan_hi         (scan_hi),
    .mk_valid        (mk_valid),
    .mk_half         (mk_half),
    .mk_row          (mk_row),
    .mk_mask         (mk_mask),
    .mark_busy       (mark_busy),
    .marks_applied   (marks_applied)
  );

  for (genvar k = 0; k < MAP_BANKS; k++) begin : g_map
    bitmap_bank #(.BANK(k)) u_bank (
      .clk         (clk_bank[k]),
      .rst         (rst),
      .link_up     (link_up),
      .clk_en      (bank_clk_en[k]),
      .mk_valid    (mk_valid[k]),
      .mk_half     (mk_half[k]),
      .mk_row      (mk_row[k]),
      .mk_mask     (mk_mask[k]),
      .cur_half    (cur_half),
      .swap        (swap),
      .scan_open   (scan_open),
      .scan_lo     (scan_lo),
      .scan_hi     (scan_hi),
      .taken_clear (taken_clear),
      .range_busy  (range_busy[k]),
      .above_valid (above_valid[k]),
      .above_exact (above_exact[k]),
      .above_block (above_block[k]),
      .jump_take   (jump_take[k]),
      .jump_block  (jump_block),
      .rq_room     (rq_room[k]),
      .ex_valid    (ex_valid[k]),
      .ex_block    (ex_block[k])
    );
  end

  level_ctrl u_level (
    .clk              (clk_level),
    .rst              (rst),
    .clk_en           (level_clk_en),
    .link_up          (link_up),
    .step_start       (step_start),
    .step_done        (step_done),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .lcount_we        (lcount_we),
    .lcount_wdata     (lcount_wdata),
    .enable_set       (enable_set),
    .level_table      (level_table),
    .level_count      (level_count),
    .enabled          (enabled),
    .sched_idle       (sched_idle),
    .step_active      (step_active),
    .intake_pending   (intake_pending),
    .start_dropped    (start_dropped),
    .step_count       (step_count),
    .issue_count      (issue_count),
    .mark_count       (mark_count),
    .mark_busy_cycles (mark_busy_cycles),
    .intake_open      (intake_open),
    .beats_in         (beats_in),
    .beats_any        (beats_any),
    .intake_busy      (intake_busy),
    .ret_busy         (ret_busy),
    .walk_busy        (walk_busy),
    .mark_busy        (mark_busy),
    .last_seen        (last_seen),
    .issue_parity     (issue_parity),
    .marks_applied    (marks_applied),
    .scan_parity      (scan_parity),
    .cur_half         (cur_half),
    .swap             (swap),
    .scan_open        (scan_open),
    .scan_lo          (scan_lo),
    .scan_hi          (scan_hi),
    .taken_clear      (taken_clear),
    .range_busy       (range_busy),
    .above_valid      (above_valid),
    .above_exact      (above_exact),
    .above_block      (above_block),
    .jump_take        (jump_take),
    .jump_valid       (jump_valid),
    .jump_block       (jump_block),
    .issue_enable     (issue_enable),
    .issued_count     (issued_count),
    .queues_empty     (queues_empty)
  );

  ready_queues u_ready (
    .clk          (clk_issue),
    .rst          (rst),
    .link_up      (link_up),
    .clk_en       (ready_clk_en),
    .ex_valid     (ex_valid),
    .ex_block     (ex_block),
    .jump_valid   (jump_valid),
    .jump_block   (jump_block),
    .rq_room      (rq_room),
    .head_valid   (head_valid),
    .head_block   (head_block),
    .head_take    (head_take),
    .queues_empty (queues_empty)
  );

  issue_xbar u_issue (
    .clk          (clk_issue),
    .rst          (rst),
    .link_up      (link_up),
    .clk_en       (issue_clk_en),
    .enabled      (enabled),
    .issue_enable (issue_enable),
    .head_valid   (head_valid),
    .head_block   (head_block),
    .head_take    (head_take),
    .iss_credit   (iss_credit),
    .iss_valid    (iss_valid),
    .iss_block    (iss_block),
    .iss_link_up  (iss_link_up),
    .issued_count (issued_count)
  );

  regport u_reg (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk_reg),
    .clk_aon          (clk_aon),
    .rst              (rst),
    .reg_rst_core     (reg_rst_core),
    .clk_en           (reg_clk_en),
    .list_we          (list_we),
    .list_re          (list_re),
    .list_cone        (list_cone),
    .list_wdata       (list_wdata),
    .list_rvalid      (list_rvalid),
    .list_rdata       (list_rdata),
    .continue_error   (continue_error),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .lcount_we        (lcount_we),
    .lcount_wdata     (lcount_wdata),
    .enable_set       (enable_set),
    .level_table      (level_table),
    .level_count      (level_count),
    .enabled          (enabled),
    .sched_idle       (sched_idle),
    .step_active      (step_active),
    .intake_pending   (intake_pending),
    .start_dropped    (start_dropped),
    .step_count       (step_count),
    .issue_count      (issue_count),
    .mark_count       (mark_count),
    .mark_busy_cycles (mark_busy_cycles)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
