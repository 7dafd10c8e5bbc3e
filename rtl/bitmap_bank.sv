module bitmap_bank
  import evsched_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   link_up,
  output logic                                   clk_en,

  input  logic                                   mk_valid,
  input  logic                                   mk_half,
  input  logic [MAP_ROW_W-1:0]                   mk_row,
  input  logic [MAP_WORD_W-1:0]                  mk_mask,

  input  logic                                   cur_half,
  input  logic                                   swap,
  input  logic                                   scan_open,
  input  logic [BLOCK_W-1:0]                     scan_lo,
  input  logic [BLOCK_W:0]                       scan_hi,
  input  logic                                   taken_clear,
  output logic                                   range_busy,

  output logic [1:0]                             above_valid,
  output logic [1:0]                             above_exact,
  output logic [1:0][BLOCK_W-1:0]                above_block,
  input  logic                                   jump_take,
  input  logic [BLOCK_W-1:0]                     jump_block,

  input  logic [1:0]                             rq_room,
  output logic [1:0]                             ex_valid,
  output logic [1:0][BLOCK_W-1:0]                ex_block
);

  localparam int SLOTS = 4;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int BIT_W = $clog2(MAP_WORD_W);
  localparam int BANK_W = $clog2(MAP_BANKS);
  localparam int WORD_INDEX_W = MAP_ROW_W + BANK_W;
  localparam int LIMIT_W = MAP_ROW_W + 1;
  localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK);

  // open range in this bank
  typedef struct packed {
    logic [LIMIT_W-1:0] lo_row;
    logic [LIMIT_W-1:0] hi_row;
    logic               lo_here;
    logic               hi_here;
    logic [BIT_W-1:0]   lo_bit;
    logic [BIT_W-1:0]   hi_bit;
  } bounds_t;

  logic [MAP_ROWS-1:0]                summary_cur;
  logic [MAP_ROWS-1:0]                summary_next;
  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0][MAP_ROW_W-1:0]    slot_row;
  logic [SLOTS-1:0][MAP_WORD_W-1:0]   slot_word;
  logic [SLOTS-1:0][MAP_WORD_W-1:0]   slot_taken;
  logic                               arrive_valid;
  logic [SLOT_W-1:0]                  arrive_slot;
  logic [SLOTS-1:0]                   scan_pick;
  logic                               evict_valid;
  logic [SLOTS-1:0]                   evict_pick;
  logic                               load_valid;
  logic                               summary_valid;
  logic [MAP_ROW_W-1:0]               summary_row;
  logic                               window_valid;
  logic [SLOTS-1:0]                   window_slot;
  logic [MAP_ROW_W-1:0]               window_row;
  bounds_t                            bounds;
  logic [MAP_ROW_W-1:0]               ex_row;
  logic                               active;

  bounds_t                            bounds_new;
  logic                               bounds_changed;
  logic                               hi_partial;
  logic [MAP_ROWS-1:0]                from_lo;
  logic [MAP_WORD_W-1:0]              below_hi;

  logic [SLOTS-1:0]                   slot_loading;
  logic [SLOTS-1:0]                   slot_nonzero;
  logic [SLOTS-1:0]                   slot_has_taken;
  logic [SLOTS-1:0]                   slot_inside;
  logic [SLOTS-1:0]                   slot_high;
  logic [SLOTS-1:0]                   slot_in_range;
  logic [MAP_WORD_W-1:0]              high_word;

  logic                               mark_current;
  logic                               mark_in_range;
  logic [SLOTS-1:0]                   hit;
  logic                               mark_hit;
  logic                               summary_cur_at_mark;
  logic                               summary_at_mark;
  logic [SLOTS-1:0]                   slot_free;
  logic [SLOTS-1:0]                   alloc_pick;
  logic [SLOTS-1:0]                   load_pick;
  logic                               free_any;
  logic                               free_many;
  logic                               mark_alloc;
  logic                               load_go;
  logic [MAP_ROWS-1:0]                load_row;
  logic                               mark_to_load;
  logic                               mark_to_ram;
  logic [SLOTS-1:0]                   written;
  logic [SLOTS-1:0]                   evictable;
  logic                               evict_go;
  logic [SLOTS-1:0]                   leaving;

  logic [SLOTS-1:0]                   fresh;
  logic [SLOTS-1:0]                   next_pick;
  logic                               scan_any;
  logic [SLOTS-1:0]                   engine_pick;
  logic [MAP_WORD_W-1:0]              engine_word;
  logic [MAP_ROW_W-1:0]               engine_row;
  logic                               engine_found;
  logic [BIT_W-1:0]                   first_bit;
  logic [BIT_W-1:0]                   last_bit;
  logic                               take_first;
  logic                               take_last;
  logic                               clear_first;
  logic                               clear_last;
  logic [SLOTS-1:0]                   jump_hit;
  logic [SLOTS-1:0]                   clear_pick;
  logic [MAP_WORD_W-1:0]              clear_mask;

  logic [SLOTS-1:0]                   eligible;
  logic [SLOTS-1:0]                   window_pick;
  logic                               summary_found;
  logic [MAP_ROW_W-1:0]               summary_first;
  logic                               summary_in_range;
  logic                               activity;

  logic                               ram_ren;
  logic [6:0]                         ram_raddr;
  logic [MAP_WORD_W-1:0]              ram_rdata;
  logic                               ram_wen;
  logic [6:0]                         ram_waddr;
  logic [MAP_WORD_W-1:0]              ram_wdata;
  logic [MAP_WORD_W-1:0]              ram_wmask;

  // lowest set bit, {found, index}
  function automatic logic [BIT_W:0] lowest(input logic [MAP_WORD_W-1:0] bits);
    logic [7:0] group_any;
    logic [7:0][2:0] group_index;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {|group_any, group, group_index[group]};
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    logic [3:0] half;
    logic [1:0] quarter;
    index[2] = ~|bits[3:0];
    half = index[2] ? bits[7:4] : bits[3:0];
    index[1] = ~|half[1:0];
    quarter = index[1] ? half[3:2] : half[1:0];
    index[0] = ~quarter[0];
    return index;
  endfunction

  function automatic logic [MAP_WORD_W-1:0] reversed(input logic [MAP_WORD_W-1:0] bits);
    for (int b = 0; b < MAP_WORD_W; b++) begin
      reversed[b] = bits[MAP_WORD_W - 1 - b];
    end
  endfunction

  // first row at or above a word
  function automatic logic [LIMIT_W-1:0] row_from(input logic [WORD_INDEX_W:0] word);
    logic [WORD_INDEX_W+1:0] lifted;
    lifted = {1'b0, word} + (WORD_INDEX_W + 2)'(MAP_BANKS - 1 - BANK);
    return LIMIT_W'(lifted >> BANK_W);
  endfunction

  function automatic logic [SLOTS-1:0] first_of(input logic [SLOTS-1:0] bits);
    return bits & ~(bits - SLOTS'(1));
  endfunction

  function automatic logic [SLOTS-1:0] last_of(input logic [SLOTS-1:0] bits);
    last_of = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (bits[s]) begin
        last_of = SLOTS'(1) << s;
      end
    end
  endfunction

  function automatic logic [SLOT_W-1:0] index_of(input logic [SLOTS-1:0] onehot);
    index_of = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index_of = index_of | SLOT_W'(s);
      end
    end
  endfunction

  function automatic logic [MAP_ROW_W-1:0] row_of(input logic [SLOTS-1:0] onehot,
                                                   input logic [SLOTS-1:0][MAP_ROW_W-1:0] rows);
    row_of = '0;
    for (int s = 0; s < SLOTS; s++) begin
      row_of = row_of | ({MAP_ROW_W{onehot[s]}} & rows[s]);
    end
  endfunction

  function automatic logic [MAP_WORD_W-1:0] word_of(input logic [SLOTS-1:0] onehot,
                                                     input logic [SLOTS-1:0][MAP_WORD_W-1:0] words);
    word_of = '0;
    for (int s = 0; s < SLOTS; s++) begin
      word_of = word_of | ({MAP_WORD_W{onehot[s]}} & words[s]);
    end
  endfunction

  // range bounds
  always_comb begin
    bounds_new.lo_row = row_from({1'b0, scan_lo[BLOCK_W-1:BIT_W]});
    bounds_new.hi_row = row_from(scan_hi[BLOCK_W:BIT_W]);
    bounds_new.lo_here = scan_lo[BIT_W +: BANK_W] == BANK_ID;
    bounds_new.hi_here = (scan_hi[BIT_W +: BANK_W] == BANK_ID) & ~scan_hi[BLOCK_W];
    bounds_new.lo_bit = scan_lo[BIT_W-1:0];
    bounds_new.hi_bit = scan_hi[BIT_W-1:0];
    bounds_changed = bounds_new != bounds;
    hi_partial = bounds.hi_here & (bounds.hi_bit != '0);
    for (int r = 0; r < MAP_ROWS; r++) begin
      from_lo[r] = LIMIT_W'(r) >= bounds.lo_row;
    end
    for (int b = 0; b < MAP_WORD_W; b++) begin
      below_hi[b] = BIT_W'(b) < bounds.hi_bit;
    end
  end

  // slot words against the range
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_loading[s] = arrive_valid & (arrive_slot == SLOT_W'(s));
      slot_nonzero[s] = |slot_word[s];
      slot_has_taken[s] = |slot_taken[s];
      slot_inside[s] = ({1'b0, slot_row[s]} >= bounds.lo_row) & ({1'b0, slot_row[s]} < bounds.hi_row);
      slot_high[s] = bounds.hi_here & (slot_row[s] == bounds.hi_row[MAP_ROW_W-1:0]);
    end
    high_word = word_of(slot_high, slot_word);
    for (int s = 0; s < SLOTS; s++) begin
      slot_in_range[s] = slot_valid[s] & ((slot_inside[s] & slot_nonzero[s])
                                          | (slot_high[s] & ((high_word & below_hi) != '0)));
    end
  end

  // mark routing
  always_comb begin
    automatic logic mark_inside = ({1'b0, mk_row} >= bounds.lo_row) & ({1'b0, mk_row} < bounds.hi_row);
    automatic logic mark_high = bounds.hi_here & (mk_row == bounds.hi_row[MAP_ROW_W-1:0]);
    mark_current = mk_valid & mk_half;
    mark_in_range = mark_current & (mark_inside | (mark_high & ((mk_mask & below_hi) != '0)));
    for (int s = 0; s < SLOTS; s++) begin
      hit[s] = mark_current & slot_valid[s] & (slot_row[s] == mk_row);
    end
    mark_hit = hit != '0;
    summary_cur_at_mark = summary_cur[mk_row];
    summary_at_mark = mk_half ? summary_cur_at_mark : summary_next[mk_row];
    slot_free = ~slot_valid;
    alloc_pick = first_of(slot_free);
    load_pick = last_of(slot_free);
    free_any = slot_free != '0;
    free_many = (slot_free & ~alloc_pick) != '0;
    mark_alloc = mark_current & ~mark_hit & ~summary_cur_at_mark & free_any;
    load_go = load_valid & scan_open & (free_many | (free_any & ~mark_current));
    mark_to_load = mark_current & load_go & (mk_row == summary_row);
    load_row = '0;
    load_row[summary_row] = load_go;
    mark_to_ram = mk_valid & ~(mk_half & (mark_hit | mark_alloc | mark_to_load));
    written = hit | ({SLOTS{mark_alloc}} & alloc_pick) | ({SLOTS{mark_to_load}} & load_pick);
  end

  // leaving and write-back
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      evictable[s] = slot_valid[s] & ~slot_loading[s] & slot_nonzero[s] & ~slot_has_taken[s] & ~slot_in_range[s] & ~hit[s];
      leaving[s] = slot_valid[s] & ~slot_loading[s] & ~slot_nonzero[s] & ~slot_has_taken[s] & ~hit[s];
    end
    evict_go = evict_valid & scan_open & ~mk_valid & ((evict_pick & slot_valid) != '0);
  end

  // the slot scanned now is picked last, because its word does not yet show this cycle's extraction
  // a mark without a hit counts for the free slot it would take, which at worst is scanned once for nothing
  always_comb begin
    fresh = (slot_in_range & ~scan_pick) | ({SLOTS{mark_in_range}} & (hit | ({SLOTS{~mark_hit}} & alloc_pick)))
            | slot_loading;
    next_pick = first_of((fresh != '0) ? fresh : slot_in_range);
  end

  // scan engine
  // no slot is picked for scanning while a jump is decided, because the range has closed and no mark is in flight
  always_comb begin
    scan_any = scan_open & ~evict_valid & (scan_pick != '0);
    engine_pick = evict_valid ? evict_pick : ((scan_pick != '0) ? scan_pick : window_slot);
    engine_word = word_of(engine_pick, slot_word);
    engine_row = row_of(engine_pick, slot_row);
    if (~evict_valid & ((scan_pick & slot_high) != '0)) begin
      engine_word = engine_word & below_hi;
    end
    {engine_found, first_bit} = lowest(engine_word);
    last_bit = ~lowest(reversed(engine_word))[BIT_W-1:0];
  end

  // bits below scan_lo can only be list errors of closed levels, so they are dropped without issue
  always_comb begin
    automatic logic low_word = bounds.lo_here & (engine_row == bounds.lo_row[MAP_ROW_W-1:0]);
    clear_first = scan_any & engine_found & rq_room[0];
    clear_last = scan_any & engine_found & rq_room[1];
    take_first = clear_first & ~(low_word & (first_bit < bounds.lo_bit));
    take_last = clear_last & ~(low_word & (last_bit < bounds.lo_bit)) & ((last_bit != first_bit) | ~rq_room[0]);
    for (int s = 0; s < SLOTS; s++) begin
      jump_hit[s] = jump_take & slot_valid[s] & (slot_row[s] == jump_block[BLOCK_W-1 -: MAP_ROW_W]);
    end
    clear_pick = jump_take ? jump_hit : scan_pick;
    clear_mask = '0;
    if (clear_first | jump_take) begin
      clear_mask[jump_take ? jump_block[BIT_W-1:0] : first_bit] = 1'b1;
    end
    if (clear_last) begin
      clear_mask[last_bit] = 1'b1;
    end
  end

  // jump candidates
  // once the range has closed, the first summary row from scan_lo on is also at or above scan_hi
  // the row under load is masked, because its summary bit clears only at the end of the load cycle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s] = slot_valid[s] & ~slot_loading[s] & slot_nonzero[s] & ({1'b0, slot_row[s]} >= bounds.hi_row);
    end
    for (int s = 0; s < SLOTS; s++) begin
      window_pick[s] = eligible[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && eligible[t] && slot_row[t] < slot_row[s]) begin
          window_pick[s] = 1'b0;
        end
      end
    end
    {summary_found, summary_first} = lowest(summary_cur & from_lo & ~load_row);
    summary_in_range = summary_found & (({1'b0, summary_first} < bounds.hi_row)
                                        | (hi_partial & (summary_first == bounds.hi_row[MAP_ROW_W-1:0])));
  end

  // SRAM ports, write-backs only without a mark
  always_comb begin
    ram_ren = load_go;
    ram_raddr = {cur_half, summary_row};
    ram_wen = mark_to_ram | evict_go;
    ram_waddr = {cur_half, engine_row};
    ram_wdata = engine_word;
    ram_wmask = '1;
    if (mk_valid) begin
      ram_waddr = {mk_half ? cur_half : ~cur_half, mk_row};
      ram_wdata = mk_mask;
      if (summary_at_mark) begin
        ram_wmask = mk_mask;
      end
    end
  end

  bitmap_ram u_ram (
    .clk   (clk),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .wmask (ram_wmask)
  );

  // summary halves
  always_ff @(posedge clk) begin
    if (rst) begin
      summary_cur <= '0;
      summary_next <= '0;
    end else if (swap) begin
      summary_cur <= summary_next;
      summary_next <= '0;
    end else begin
      automatic logic [MAP_ROWS-1:0] write_rows = '0;
      write_rows[ram_waddr[MAP_ROW_W-1:0]] = 1'b1;
      summary_cur <= (summary_cur | ({MAP_ROWS{evict_go | (mark_current & ~mark_hit & ~free_any)}} & write_rows))
                     & ~load_row;
      summary_next <= summary_next | ({MAP_ROWS{mk_valid & ~mk_half}} & write_rows);
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst | swap) begin
      slot_valid <= '0;
      scan_pick <= '0;
      evict_valid <= 1'b0;
      arrive_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      scan_pick <= next_pick;
      evict_valid <= scan_open & load_valid & ~free_any & ~evict_valid & (evictable != '0);
      evict_pick <= first_of(evictable);
      arrive_valid <= load_go;
      arrive_slot <= index_of(load_pick);
      load_valid <= scan_open & summary_in_range;
      for (int s = 0; s < SLOTS; s++) begin
        if (leaving[s] | (evict_go & evict_pick[s])) begin
          slot_valid[s] <= 1'b0;
        end
        if (mark_alloc & alloc_pick[s]) begin
          slot_valid[s] <= 1'b1;
          slot_row[s] <= mk_row;
        end
        if (load_go & load_pick[s]) begin
          slot_valid[s] <= 1'b1;
          slot_row[s] <= summary_row;
        end
      end
    end
  end

  // window words and extracted masks
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      automatic logic wipe = rst | swap | (evict_go & evict_pick[s]);
      automatic logic [MAP_WORD_W-1:0] set_bits = ({MAP_WORD_W{written[s]}} & mk_mask)
                                                  | ({MAP_WORD_W{slot_loading[s]}} & ram_rdata);
      automatic logic [MAP_WORD_W-1:0] clear_bits = {MAP_WORD_W{clear_pick[s]}} & clear_mask;
      slot_word[s] <= wipe ? '0 : ((slot_word[s] | (set_bits & ~slot_taken[s])) & ~clear_bits);
      slot_taken[s] <= (wipe | taken_clear) ? '0 : (slot_taken[s] | clear_bits);
    end
  end

  // bounds, candidates and busy
  always_ff @(posedge clk) begin
    if (rst) begin
      bounds <= '0;
      window_valid <= 1'b0;
      summary_valid <= 1'b0;
      range_busy <= 1'b0;
      ex_valid <= '0;
      active <= 1'b0;
    end else begin
      bounds <= bounds_new;
      window_valid <= eligible != '0;
      summary_valid <= summary_found;
      // a row under load is out of the find-first, so the load itself keeps the range busy
      range_busy <= (slot_in_range != '0) | load_go | arrive_valid | summary_in_range | mark_in_range;
      ex_valid <= {take_last, take_first};
      active <= activity;
    end
  end

  always_ff @(posedge clk) begin
    window_slot <= window_pick;
    window_row <= row_of(window_pick, slot_row);
    summary_row <= summary_first;
    ex_row <= engine_row;
    ex_block[0][BIT_W-1:0] <= first_bit;
    ex_block[1][BIT_W-1:0] <= last_bit;
  end

  // the window candidate takes its bit from the engine, which is idle while no range is open
  always_comb begin
    ex_block[0][BLOCK_W-1:BIT_W] = {ex_row, BANK_ID};
    ex_block[1][BLOCK_W-1:BIT_W] = {ex_row, BANK_ID};
    above_valid = {summary_valid, window_valid};
    above_exact = {1'b0, window_valid};
    above_block[0] = {window_row, BANK_ID, first_bit};
    above_block[1] = {summary_row, BANK_ID, BIT_W'(0)};
    if (bounds.hi_here & (summary_row == bounds.hi_row[MAP_ROW_W-1:0])) begin
      above_block[1][BIT_W-1:0] = bounds.hi_bit;
    end
  end

  // derived registers settle one cycle after the last change, so the clock runs one cycle longer
  assign activity = mk_valid | swap | jump_take | (taken_clear & (slot_has_taken != '0)) | arrive_valid | load_valid
                    | evict_valid | (scan_open & summary_in_range) | (leaving != '0) | scan_any | (ex_valid != '0)
                    | bounds_changed;
  assign clk_en = activity | active;

endmodule
