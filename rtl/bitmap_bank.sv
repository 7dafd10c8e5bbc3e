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
  localparam int ROWS = MAP_ROWS;
  localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK);

  // word position of a slot against the scan range
  typedef struct packed {
    logic lo_above;
    logic lo_equal;
    logic hi_below;
    logic hi_equal;
  } place_t;

  // a candidate for the first marked block at or above scan_hi
  typedef struct packed {
    logic               valid;
    logic               exact;
    logic [SLOT_W-1:0]  slot;
    logic [BLOCK_W-1:0] block;
  } candidate_t;

  logic [1:0][ROWS-1:0]               summary;
  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0]                   slot_loading;
  logic [SLOTS-1:0][1:0]              slot_settle;
  logic [SLOTS-1:0][MAP_ROW_W-1:0]    slot_row;
  logic [SLOTS-1:0][MAP_WORD_W-1:0]   slot_word;
  logic [SLOTS-1:0][MAP_WORD_W-1:0]   slot_taken;
  place_t [SLOTS-1:0]                 slot_place;
  logic [SLOTS-1:0]                   first_valid;
  logic [SLOTS-1:0][BIT_W-1:0]        first_bit;
  logic [ROWS-1:0]                    range_rows;
  logic [ROWS-1:0]                    above_rows;
  logic                               load_valid;
  logic [MAP_ROW_W-1:0]               load_row;
  logic                               arrive_valid;
  logic [SLOT_W-1:0]                  arrive_slot;
  logic                               evict_valid;
  logic [SLOT_W-1:0]                  evict_slot;
  candidate_t                         base;
  candidate_t                         marked;
  candidate_t [SLOTS+1:0]             option;
  logic [SLOTS+1:0]                   best_pick;
  candidate_t                         best;
  logic [MAP_ROW_W-1:0]               summary_row;
  logic [1:0]                         quiet;
  logic [BLOCK_W-1:0]                 seen_lo;
  logic [BLOCK_W:0]                   seen_hi;

  logic                               cur;
  logic                               nxt;
  logic [MAP_WORD_W-1:0]              lo_therm;
  logic [MAP_WORD_W-1:0]              hi_therm;
  logic [WORD_INDEX_W-1:0]            lo_word;
  logic [WORD_INDEX_W:0]              hi_word;
  logic [SLOTS-1:0][MAP_WORD_W-1:0]   range_mask;
  logic [SLOTS-1:0][MAP_WORD_W-1:0]   above_mask;
  logic [MAP_ROW_W:0]                 range_first_row;
  logic [MAP_ROW_W:0]                 range_end_row;
  logic [MAP_ROW_W:0]                 above_first_row;

  logic [SLOTS-1:0]                   hit;
  logic                               mk_current;
  logic                               mk_hit;
  logic [SLOT_W-1:0]                  mk_slot;
  logic [SLOTS-1:0]                   slot_free;
  logic                               mk_alloc;
  logic [SLOT_W-1:0]                  alloc_slot;
  logic                               mk_to_load;
  logic                               mk_to_ram;
  logic                               mk_ram_half;

  logic [SLOTS-1:0][MAP_WORD_W-1:0]   in_range;
  logic [SLOTS-1:0]                   scannable;
  logic                               scan_any;
  logic [SLOT_W-1:0]                  scan_slot;
  logic [MAP_WORD_W-1:0]              scan_word;
  logic [BIT_W-1:0]                   scan_first;
  logic [BIT_W-1:0]                   scan_last;
  logic                               take_first;
  logic                               take_last;
  logic [MAP_WORD_W-1:0]              take_mask;

  logic                               load_next_valid;
  logic [MAP_ROW_W-1:0]               load_next_row;
  logic                               load_go;
  logic [SLOT_W-1:0]                  load_slot;
  logic                               load_free_any;
  logic                               evict_go;
  logic                               evict_pick_any;
  logic [SLOT_W-1:0]                  evict_pick;
  logic [SLOTS-1:0]                   leaving;
  logic                               jump_hit;
  logic [SLOT_W-1:0]                  jump_slot;
  logic [MAP_WORD_W-1:0]              jump_mask;
  logic                               activity;

  logic                               ram_ren;
  logic [6:0]                         ram_raddr;
  logic [MAP_WORD_W-1:0]              ram_rdata;
  logic                               ram_wen;
  logic [6:0]                         ram_waddr;
  logic [MAP_WORD_W-1:0]              ram_wdata;
  logic [MAP_WORD_W-1:0]              ram_wmask;

  function automatic place_t place_of(input logic [MAP_ROW_W-1:0] row, input logic [WORD_INDEX_W-1:0] low,
                                      input logic [WORD_INDEX_W:0] high);
    place_t result;
    logic [WORD_INDEX_W:0] word;
    word = {1'b0, row, BANK_ID};
    result.lo_above = word[WORD_INDEX_W-1:0] > low;
    result.lo_equal = word[WORD_INDEX_W-1:0] == low;
    result.hi_below = word < high;
    result.hi_equal = word == high;
    return result;
  endfunction

  // first row of this bank whose word index is at least word
  function automatic logic [MAP_ROW_W:0] row_from(input logic [WORD_INDEX_W:0] word);
    logic [WORD_INDEX_W+1:0] lifted;
    lifted = {1'b0, word} + (WORD_INDEX_W + 2)'(MAP_BANKS - 1 - BANK);
    return (MAP_ROW_W + 1)'(lifted >> BANK_W);
  endfunction

  // lowest set bit of 64 as a two-level tree: {found, index}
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

  assign cur = cur_half;
  assign nxt = ~cur_half;
  assign lo_word = scan_lo[BLOCK_W-1:BIT_W];
  assign hi_word = scan_hi[BLOCK_W:BIT_W];

  // bit masks of the scan range inside one word
  always_comb begin
    for (int b = 0; b < MAP_WORD_W; b++) begin
      lo_therm[b] = BIT_W'(b) >= scan_lo[BIT_W-1:0];
      hi_therm[b] = BIT_W'(b) < scan_hi[BIT_W-1:0];
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < MAP_WORD_W; b++) begin
        range_mask[s][b] = (slot_place[s].lo_above | (slot_place[s].lo_equal & lo_therm[b]))
                           & (slot_place[s].hi_below | (slot_place[s].hi_equal & hi_therm[b]));
        above_mask[s][b] = (~slot_place[s].hi_below & ~slot_place[s].hi_equal)
                           | (slot_place[s].hi_equal & ~hi_therm[b]);
      end
    end
    range_first_row = row_from({1'b0, lo_word});
    range_end_row = row_from(hi_word + (WORD_INDEX_W + 1)'(scan_hi[BIT_W-1:0] != '0));
    above_first_row = row_from(hi_word);
  end

  // where this cycle's mark goes
  always_comb begin
    mk_current = mk_valid & mk_half;
    for (int s = 0; s < SLOTS; s++) begin
      hit[s] = mk_current & slot_valid[s] & (slot_row[s] == mk_row);
    end
    mk_hit = |hit;
    mk_slot = '0;
    alloc_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (hit[s]) begin
        mk_slot = SLOT_W'(s);
      end
    end
    slot_free = ~slot_valid;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        alloc_slot = SLOT_W'(s);
      end
    end
    mk_alloc = mk_current & ~mk_hit & ~summary[cur][mk_row] & (|slot_free);
    load_free_any = 1'b0;
    load_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s] & ~(mk_alloc & (alloc_slot == SLOT_W'(s)))) begin
        load_free_any = 1'b1;
        load_slot = SLOT_W'(s);
      end
    end
    load_go = load_valid & scan_open & ~swap & summary[cur][load_row] & load_free_any;
    mk_to_load = load_go & mk_current & (mk_row == load_row);
    mk_to_ram = mk_valid & ~(mk_half & (mk_hit | mk_alloc | mk_to_load));
    mk_ram_half = mk_half ? cur : nxt;
  end

  // scan: first slot with marks in range, its first and last set bit
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_range[s] = slot_word[s] & range_mask[s];
      scannable[s] = slot_valid[s] & ~slot_loading[s] & (|in_range[s]);
    end
    scan_any = scan_open & (|scannable);
    scan_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (scannable[s]) begin
        scan_slot = SLOT_W'(s);
      end
    end
    scan_word = in_range[scan_slot];
    scan_first = lowest(scan_word)[BIT_W-1:0];
    scan_last = ~lowest(reversed(scan_word))[BIT_W-1:0];
    take_first = scan_any & rq_room[0];
    take_last = scan_any & rq_room[1] & (scan_last != scan_first);
    take_mask = '0;
    if (take_first) begin
      take_mask[scan_first] = 1'b1;
    end
    if (take_last) begin
      take_mask[scan_last] = 1'b1;
    end
  end

  // the next load: first summary row in the open range, decided a cycle ahead
  always_comb begin
    {load_next_valid, load_next_row} = lowest(summary[cur] & range_rows);
    evict_pick_any = 1'b0;
    evict_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s] & ~slot_loading[s] & ~(|slot_taken[s]) & ~(|in_range[s])) begin
        evict_pick_any = 1'b1;
        evict_pick = SLOT_W'(s);
      end
    end
    evict_go = evict_valid & ~swap & ~mk_to_ram & slot_valid[evict_slot] & ~slot_loading[evict_slot]
               & ~(|slot_taken[evict_slot]) & ~(|in_range[evict_slot]) & ~hit[evict_slot]
               & ~(jump_take & (jump_block[BLOCK_W-1 -: MAP_ROW_W] == slot_row[evict_slot]));
  end

  // slots that leave: empty words with no extracted bits
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      leaving[s] = slot_valid[s] & ~slot_loading[s] & (slot_word[s] == '0) & (slot_taken[s] == '0) & ~hit[s]
                   & ~(arrive_valid & (arrive_slot == SLOT_W'(s)));
    end
    jump_hit = 1'b0;
    jump_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (jump_take & slot_valid[s] & (slot_row[s] == jump_block[BLOCK_W-1 -: MAP_ROW_W])) begin
        jump_hit = 1'b1;
        jump_slot = SLOT_W'(s);
      end
    end
    jump_mask = '0;
    jump_mask[jump_block[BIT_W-1:0]] = 1'b1;
  end

  // SRAM ports: mark writes first, then write-backs
  always_comb begin
    ram_ren = load_go;
    ram_raddr = {cur, load_row};
    ram_wen = mk_to_ram | evict_go;
    ram_waddr = {mk_ram_half, mk_row};
    ram_wdata = mk_mask;
    ram_wmask = summary[mk_ram_half][mk_row] ? mk_mask : '1;
    if (~mk_to_ram) begin
      ram_waddr = {cur, slot_row[evict_slot]};
      ram_wdata = slot_word[evict_slot];
      ram_wmask = '1;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      summary <= '0;
      slot_valid <= '0;
      slot_loading <= '0;
      slot_settle <= '0;
      load_valid <= 1'b0;
      arrive_valid <= 1'b0;
      evict_valid <= 1'b0;
      ex_valid <= '0;
    end else begin
      arrive_valid <= load_go;
      arrive_slot <= load_slot;
      load_valid <= load_next_valid & scan_open;
      load_row <= load_next_row;
      evict_valid <= scan_open & load_valid & ~load_free_any & evict_pick_any & ~evict_go;
      evict_slot <= evict_pick;
      ex_valid[0] <= take_first;
      ex_valid[1] <= take_last;
      for (int s = 0; s < SLOTS; s++) begin
        slot_settle[s] <= (slot_settle[s] != '0) ? slot_settle[s] - 2'd1 : '0;
        if (leaving[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (arrive_valid) begin
        slot_loading[arrive_slot] <= 1'b0;
        slot_settle[arrive_slot] <= 2'd2;
      end
      if (mk_to_ram) begin
        summary[mk_ram_half][mk_row] <= 1'b1;
      end
      if (mk_alloc) begin
        slot_valid[alloc_slot] <= 1'b1;
        slot_loading[alloc_slot] <= 1'b0;
        slot_settle[alloc_slot] <= 2'd2;
      end
      if (load_go) begin
        summary[cur][load_row] <= 1'b0;
        slot_valid[load_slot] <= 1'b1;
        slot_loading[load_slot] <= 1'b1;
        slot_settle[load_slot] <= 2'd2;
      end
      if (evict_go) begin
        summary[cur][slot_row[evict_slot]] <= 1'b1;
        slot_valid[evict_slot] <= 1'b0;
      end
      if (swap) begin
        summary[cur] <= '0;
        slot_valid <= '0;
        slot_loading <= '0;
        load_valid <= 1'b0;
        arrive_valid <= 1'b0;
        evict_valid <= 1'b0;
      end
    end
  end

  // window words: new words replace, marks and loads OR in, extraction clears
  always_ff @(posedge clk) begin
    ex_block[0] <= {slot_row[scan_slot], BANK_ID, scan_first};
    ex_block[1] <= {slot_row[scan_slot], BANK_ID, scan_last};
    for (int b = 0; b < ROWS; b++) begin
      range_rows[b] <= ((MAP_ROW_W + 1)'(b) >= range_first_row) & ((MAP_ROW_W + 1)'(b) < range_end_row);
      above_rows[b] <= (MAP_ROW_W + 1)'(b) >= above_first_row;
    end
    for (int s = 0; s < SLOTS; s++) begin
      automatic logic fresh = (mk_alloc & (alloc_slot == SLOT_W'(s))) | (load_go & (load_slot == SLOT_W'(s)));
      automatic logic [MAP_WORD_W-1:0] set_bits = ({MAP_WORD_W{hit[s] | (mk_to_load & (load_slot == SLOT_W'(s)))}} & mk_mask)
                                                  | ({MAP_WORD_W{arrive_valid & (arrive_slot == SLOT_W'(s))}} & ram_rdata);
      automatic logic [MAP_WORD_W-1:0] clear_bits = ({MAP_WORD_W{scan_any & (scan_slot == SLOT_W'(s))}} & take_mask)
                                                    | ({MAP_WORD_W{jump_hit & (jump_slot == SLOT_W'(s))}} & jump_mask);
      automatic logic [MAP_WORD_W-1:0] taken = fresh ? '0 : slot_taken[s];
      automatic logic [MAP_WORD_W-1:0] word = fresh ? '0 : slot_word[s];
      automatic logic [MAP_ROW_W-1:0] row = slot_row[s];
      if (mk_alloc && alloc_slot == SLOT_W'(s)) begin
        row = mk_row;
      end
      if (load_go && load_slot == SLOT_W'(s)) begin
        row = load_row;
      end
      slot_word[s] <= ((word | (set_bits & ~taken)) & ~clear_bits) | ({MAP_WORD_W{mk_alloc & (alloc_slot == SLOT_W'(s))}} & mk_mask);
      slot_taken[s] <= taken_clear ? '0 : (taken | clear_bits);
      slot_row[s] <= row;
      slot_place[s] <= place_of(row, lo_word, hi_word);
    end
  end

  // jump candidates: slot words and summary lag two cycles, so the marks of the last cycle stand beside them
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      {first_valid[s], first_bit[s]} <= lowest(slot_word[s] & above_mask[s]);
    end
  end

  // magnitude compare as a tree of bit pairs
  function automatic logic below(input logic [BLOCK_W-1:0] a, input logic [BLOCK_W-1:0] b);
    logic [15:0] less;
    logic [15:0] same;
    less = '0;
    same = '1;
    for (int i = 0; i < BLOCK_W; i++) begin
      less[i] = ~a[i] & b[i];
      same[i] = a[i] ~^ b[i];
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        less[i] = less[i + width] | (same[i + width] & less[i]);
        same[i] = same[i + width] & same[i];
      end
    end
    return less[0];
  endfunction

  // candidates: each slot, the first summary row, and the mark of the last cycle
  always_comb begin
    option = '0;
    for (int s = 0; s < SLOTS; s++) begin
      option[s].slot = SLOT_W'(s);
      if (slot_valid[s] & ~slot_place[s].hi_below & (slot_loading[s] | (slot_settle[s] != '0))) begin
        option[s].valid = 1'b1;
        option[s].block = slot_place[s].hi_equal ? scan_hi[BLOCK_W-1:0] : {slot_row[s], BANK_ID, BIT_W'(0)};
      end else if (slot_valid[s] & first_valid[s]) begin
        option[s].valid = 1'b1;
        option[s].exact = 1'b1;
        option[s].block = {slot_row[s], BANK_ID, first_bit[s]};
      end
    end
    {option[SLOTS].valid, summary_row} = lowest(summary[cur] & above_rows);
    option[SLOTS].block = {summary_row, BANK_ID, BIT_W'(0)};
    if (option[SLOTS].valid & ({1'b0, option[SLOTS].block} < scan_hi)) begin
      option[SLOTS].block = scan_hi[BLOCK_W-1:0];
    end
    option[SLOTS+1] = marked;
    for (int i = 0; i < SLOTS + 2; i++) begin
      automatic logic wins = option[i].valid;
      for (int j = 0; j < SLOTS + 2; j++) begin
        if (j != i && option[j].valid && (j < i ? ~below(option[i].block, option[j].block)
                                                : below(option[j].block, option[i].block))) begin
          wins = 1'b0;
        end
      end
      best_pick[i] = wins;
    end
    best = '0;
    for (int i = 0; i < SLOTS + 2; i++) begin
      if (best_pick[i]) begin
        best = best | option[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | swap) begin
      base <= '0;
      marked <= '0;
    end else begin
      automatic logic [MAP_WORD_W-1:0] mark_above;
      automatic logic [MAP_WORD_W-1:0] mark_mask_above;
      automatic logic [BIT_W-1:0] mark_first;
      automatic logic [WORD_INDEX_W:0] word = {1'b0, mk_row, BANK_ID};
      base <= best;

      // the mark of this cycle
      for (int b = 0; b < MAP_WORD_W; b++) begin
        mark_above[b] = (word > hi_word) | ((word == hi_word) & ~hi_therm[b]);
      end
      mark_mask_above = mk_mask & mark_above;
      mark_first = lowest(mark_mask_above)[BIT_W-1:0];
      marked.valid <= mk_current & (|mark_mask_above);
      marked.exact <= (mk_hit & ~slot_loading[mk_slot]) | mk_alloc;
      marked.slot <= mk_hit ? mk_slot : alloc_slot;
      if (mk_hit | mk_alloc) begin
        marked.block <= {mk_row, BANK_ID, mark_first};
      end else begin
        marked.block <= (word == hi_word) ? scan_hi[BLOCK_W-1:0] : {mk_row, BANK_ID, BIT_W'(0)};
      end
    end
  end

  // an exact candidate holds only while its slot still holds the row
  always_comb begin
    above_valid[0] = base.valid;
    above_exact[0] = base.exact & slot_valid[base.slot] & ~slot_loading[base.slot]
                     & (slot_row[base.slot] == base.block[BLOCK_W-1 -: MAP_ROW_W]);
    above_block[0] = base.block;
    above_valid[1] = marked.valid;
    above_exact[1] = marked.exact & slot_valid[marked.slot] & ~slot_loading[marked.slot]
                     & (slot_row[marked.slot] == marked.block[BLOCK_W-1 -: MAP_ROW_W]);
    above_block[1] = marked.block;
  end

  // marked blocks in the range, including the mark being applied
  always_comb begin
    automatic logic busy = 1'b0;
    automatic logic [WORD_INDEX_W:0] word = {1'b0, mk_row, BANK_ID};
    for (int s = 0; s < SLOTS; s++) begin
      busy = busy | (slot_valid[s] & (|in_range[s]));
      busy = busy | (slot_valid[s] & slot_loading[s] & range_rows[slot_row[s]]);
    end
    busy = busy | (|(summary[cur] & range_rows));
    for (int b = 0; b < MAP_WORD_W; b++) begin
      automatic logic covered = ((word[WORD_INDEX_W-1:0] > lo_word) | ((word[WORD_INDEX_W-1:0] == lo_word) & lo_therm[b]))
                               & ((word < hi_word) | ((word == hi_word) & hi_therm[b]));
      busy = busy | (mk_current & mk_mask[b] & covered);
    end
    range_busy = busy;
  end

  // the candidates settle two cycles after the last change, so the clock runs a little longer
  always_comb begin
    activity = mk_valid | swap | jump_take | (taken_clear & (|slot_taken)) | load_valid | arrive_valid
               | evict_valid | (|ex_valid) | (|leaving) | scan_any | (scan_open & load_next_valid)
               | (scan_lo != seen_lo) | (scan_hi != seen_hi) | (|slot_settle);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
      seen_lo <= '0;
      seen_hi <= '0;
    end else begin
      quiet <= activity ? 2'd3 : ((quiet != '0) ? quiet - 2'd1 : '0);
      seen_lo <= scan_lo;
      seen_hi <= scan_hi;
    end
  end

  assign clk_en = activity | (quiet != '0);

endmodule
