module walker_bank
  import evsched_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       rc_valid,
  input  logic [CONE_W-1:0]          rc_cone,
  input  logic                       rc_parity,
  output logic                       rc_ready,

  input  logic                       xc_valid,
  input  logic [CONE_W-1:0]          xc_cone,
  output logic                       xc_ready,

  input  logic                       cin_valid,
  input  logic [CONE_W-1:0]          cin_cone,
  input  logic                       cin_return,
  input  logic                       cin_parity,
  input  logic [2:0]                 cin_origin,
  output logic                       cin_ready,

  output logic                       cout_valid,
  output logic [CONE_W-1:0]          cout_cone,
  output logic                       cout_return,
  output logic                       cout_parity,
  output logic [2:0]                 cout_origin,
  input  logic                       cout_ready,

  output logic                       chain_end,
  output logic [2:0]                 chain_end_origin,
  input  logic [1:0]                 chains_ended,

  input  logic                       list_we,
  input  logic                       list_re,
  input  logic [7:0]                 list_row,
  input  logic [WORD_W-1:0]          list_wdata,
  output logic [WORD_W-1:0]          ram_rdata,

  output logic                       fw_valid,
  output logic [WORD_W-1:0]          fw_word,
  output logic                       fw_return,
  output logic                       fw_parity,
  input  logic                       fw_take,

  output logic [2:0]                 busy,
  output logic                       continue_error,
  output logic                       clk_en
);

  localparam int SLOTS = 4;
  localparam int QUEUE = 4;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int QUEUE_W = $clog2(QUEUE);

  // word buffer
  logic [SLOTS-1:0]                  slot_full;
  logic [SLOTS-1:0][WORD_W-1:0]      slot_word;
  logic [SLOTS-1:0]                  slot_return;
  logic [SLOTS-1:0]                  slot_parity;
  logic [SLOTS-1:0][SLOTS-1:0]       slot_older;

  // read in flight
  logic                              walk_pending;
  logic [SLOT_W-1:0]                 walk_slot;
  logic                              walk_return;
  logic                              walk_parity;
  logic [2:0]                        walk_origin;
  logic [CONE_W-1:0]                 walk_cone;

  // continuation queue
  logic [QUEUE-1:0]                  queue_valid;
  logic [QUEUE-1:0][CONE_W-1:0]      queue_cone;
  logic [QUEUE-1:0]                  queue_return;
  logic [QUEUE-1:0]                  queue_parity;
  logic [QUEUE-1:0][2:0]             queue_origin;

  logic [1:0]                        chains_owned;

  logic                              list_op;
  logic [SLOTS-1:0]                  slot_free;
  logic [SLOT_W:0]                   free_count;
  logic [SLOT_W-1:0]                 alloc_slot;
  logic [QUEUE_W:0]                  queue_count;
  logic [QUEUE_W:0]                  queue_load;
  logic                              room_chain;
  logic                              room_new_exchange;
  logic                              cin_ok;
  logic                              xc_ok;
  logic                              take_return;
  logic                              take_cont;
  logic                              take_intake;
  logic                              read_go;
  logic                              start_chain;
  logic [CONE_W-1:0]                 read_cone;
  logic                              read_return;
  logic                              read_parity;
  logic [2:0]                        read_origin;
  logic                              ram_ce;
  logic [7:0]                        ram_addr;

  logic                              continue_bit;
  logic                              queue_push;
  logic [QUEUE_W-1:0]                push_entry;
  logic [QUEUE_W-1:0]                pop_entry;

  logic [SLOTS-1:0]                  return_candidate;
  logic [SLOTS-1:0]                  exchange_candidate;
  logic [SLOT_W-1:0]                 oldest_return;
  logic [SLOT_W-1:0]                 oldest_exchange;
  logic                              present_bypass;
  logic [SLOT_W-1:0]                 present_slot;

  // resources
  always_comb begin
    free_count = '0;
    alloc_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      slot_free[i] = ~slot_full[i] & ~(walk_pending & (walk_slot == SLOT_W'(i)));
      if (slot_free[i]) begin
        alloc_slot = SLOT_W'(i);
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      free_count = free_count + (SLOT_W + 1)'(slot_free[i]);
    end
    queue_count = '0;
    for (int e = 0; e < QUEUE; e++) begin
      queue_count = queue_count + (QUEUE_W + 1)'(queue_valid[e]);
    end
  end

  // one queue entry is kept for the word in flight, one more for continuations
  assign queue_load = queue_count + (QUEUE_W + 1)'(walk_pending);
  assign room_chain = queue_load < (QUEUE_W + 1)'(QUEUE);
  assign room_new_exchange = queue_load < (QUEUE_W + 1)'(QUEUE - 1);

  // arbitration: list access, return, continuation, intake
  assign list_op = list_we | list_re;
  assign rc_ready = ~list_op & (free_count != '0) & room_chain & (chains_owned < 2'd3);
  assign take_return = rc_valid & rc_ready;
  assign cin_ok = ~list_op & room_chain & (cin_return ? (free_count != '0) : (free_count > (SLOT_W + 1)'(1)));
  assign cin_ready = cin_ok & ~take_return;
  assign take_cont = cin_valid & cin_ready;
  assign xc_ok = ~list_op & room_new_exchange & (free_count > (SLOT_W + 1)'(1)) & (chains_owned < 2'd2);
  assign xc_ready = xc_ok & ~take_return & ~take_cont;
  assign take_intake = xc_valid & xc_ready;
  assign read_go = take_return | take_cont | take_intake;
  assign start_chain = take_return | take_intake;

  always_comb begin
    if (take_return) begin
      read_cone = rc_cone;
      read_return = 1'b1;
      read_parity = rc_parity;
      read_origin = 3'(BANK);
    end else if (take_cont) begin
      read_cone = cin_cone;
      read_return = cin_return;
      read_parity = cin_parity;
      read_origin = cin_origin;
    end else begin
      read_cone = xc_cone;
      read_return = 1'b0;
      read_parity = 1'b0;
      read_origin = 3'(BANK);
    end
  end

  // the macro registers address and controls itself
  assign ram_ce = list_op | read_go;
  assign ram_addr = list_op ? list_row : read_cone[CONE_W-1:3];

  fanout_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (list_we),
    .addr  (ram_addr),
    .wdata (list_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending <= 1'b0;
    end else begin
      walk_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      walk_slot <= alloc_slot;
      walk_return <= read_return;
      walk_parity <= read_parity;
      walk_origin <= read_origin;
      walk_cone <= read_cone;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chains_owned <= '0;
    end else begin
      chains_owned <= 2'(3'(chains_owned) + 3'(start_chain) - 3'(chains_ended));
    end
  end

  // word arrival
  assign continue_bit = walk_pending & ram_rdata[CONTINUE_BIT];
  assign continue_error = continue_bit & (&walk_cone);
  assign queue_push = continue_bit & ~(&walk_cone);
  assign chain_end = walk_pending & ~queue_push;
  assign chain_end_origin = walk_origin;

  // continuation queue, return entries first
  always_comb begin
    push_entry = '0;
    for (int e = QUEUE - 1; e >= 0; e--) begin
      if (~queue_valid[e]) begin
        push_entry = QUEUE_W'(e);
      end
    end
    pop_entry = '0;
    for (int e = QUEUE - 1; e >= 0; e--) begin
      if (queue_valid[e]) begin
        pop_entry = QUEUE_W'(e);
      end
    end
    for (int e = QUEUE - 1; e >= 0; e--) begin
      if (queue_valid[e] & queue_return[e]) begin
        pop_entry = QUEUE_W'(e);
      end
    end
  end

  assign cout_valid = |queue_valid;
  assign cout_cone = queue_cone[pop_entry];
  assign cout_return = queue_return[pop_entry];
  assign cout_parity = queue_parity[pop_entry];
  assign cout_origin = queue_origin[pop_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      if (cout_valid & cout_ready) begin
        queue_valid[pop_entry] <= 1'b0;
      end
      if (queue_push) begin
        queue_valid[push_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_cone[push_entry] <= walk_cone + 1'b1;
      queue_return[push_entry] <= walk_return;
      queue_parity[push_entry] <= walk_parity;
      queue_origin[push_entry] <= walk_origin;
    end
  end

  // present the oldest return word, then the oldest exchange word
  always_comb begin
    return_candidate = slot_full & slot_return;
    exchange_candidate = slot_full & ~slot_return;
    oldest_return = '0;
    oldest_exchange = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (return_candidate[i] & ~|(return_candidate & slot_older[i])) begin
        oldest_return = SLOT_W'(i);
      end
      if (exchange_candidate[i] & ~|(exchange_candidate & slot_older[i])) begin
        oldest_exchange = SLOT_W'(i);
      end
    end
  end

  always_comb begin
    present_bypass = 1'b0;
    present_slot = oldest_exchange;
    if (|return_candidate) begin
      present_slot = oldest_return;
    end else if (walk_pending & walk_return) begin
      present_bypass = 1'b1;
    end else if (~|exchange_candidate) begin
      present_bypass = 1'b1;
    end
  end

  assign fw_valid = (|slot_full) | walk_pending;
  assign fw_word = present_bypass ? ram_rdata : slot_word[present_slot];
  assign fw_return = present_bypass ? walk_return : slot_return[present_slot];
  assign fw_parity = present_bypass ? walk_parity : slot_parity[present_slot];

  // slot_older[i][j] is set when the word of slot j arrived before that of slot i
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      slot_older <= '0;
    end else begin
      if (fw_valid & fw_take & ~present_bypass) begin
        slot_full[present_slot] <= 1'b0;
      end
      if (walk_pending & ~(fw_take & present_bypass)) begin
        slot_full[walk_slot] <= 1'b1;
      end
      if (walk_pending) begin
        for (int j = 0; j < SLOTS; j++) begin
          slot_older[walk_slot][j] <= slot_full[j];
          slot_older[j][walk_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pending) begin
      slot_word[walk_slot] <= ram_rdata;
      slot_return[walk_slot] <= walk_return;
      slot_parity[walk_slot] <= walk_parity;
    end
  end

  // busy by parity, bit 2 for exchange jobs
  always_comb begin
    busy = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_full[i]) begin
        busy[slot_return[i] ? {1'b0, slot_parity[i]} : 2'd2] = 1'b1;
      end
    end
    for (int e = 0; e < QUEUE; e++) begin
      if (queue_valid[e]) begin
        busy[queue_return[e] ? {1'b0, queue_parity[e]} : 2'd2] = 1'b1;
      end
    end
    if (walk_pending) begin
      busy[walk_return ? {1'b0, walk_parity} : 2'd2] = 1'b1;
    end
  end

  assign clk_en = rc_valid | xc_valid | cin_valid | list_op
                | walk_pending | (|slot_full) | (|queue_valid)
                | (chains_owned != '0);

endmodule
