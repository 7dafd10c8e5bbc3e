const
  ROWS: 4;
  BITS: 2;
  BLOCKS: 8;
  LEVELS: 4;
  SLOTS: 2;
  QUEUE: 2;
  STARTS: 625;

  -- false releases the extracted masks only when the open level closes
  RELEASE_BEFORE_CLOSE: true;

  -- true lets an empty word be written back instead of leaving
  EVICT_EMPTY: false;

  -- false sends a mark for a word under load to the SRAM
  MERGE_INTO_LOADS: true;

type
  row_t: 0..ROWS-1;
  bit_t: 0..BITS-1;
  block_t: 0..BLOCKS-1;
  level_t: 0..LEVELS;
  parity_t: 0..1;
  slot_t: 0..SLOTS-1;
  word_t: array [bit_t] of boolean;
  phase_t: enum { OPEN, DRAIN, DONE };

  slot_state_t: record
    valid: boolean;
    stage: 0..2;
    row: row_t;
    word: word_t;
    taken: word_t;
    fill: word_t;
  end;

var
  sram: array [row_t] of word_t;
  summary: array [row_t] of boolean;
  window: array [slot_t] of slot_state_t;

  scan: level_t;
  phase: phase_t;
  issue_ok: boolean;
  used: boolean;
  done: boolean;

  ready: array [block_t] of boolean;
  outstanding: array [block_t] of boolean;
  job: array [block_t] of array [parity_t] of boolean;
  next_job: array [parity_t] of boolean;

  wanted: array [block_t] of boolean;
  extracted: array [block_t] of boolean;
  issued: array [block_t] of boolean;

-- level 1 spans three rows and shares row 0 with level 0, and levels 2 and 3
-- share row 3
function level_of(b: block_t): level_t;
begin
  if b = 0 then
    return 0;
  elsif b < 6 then
    return 1;
  elsif b = 6 then
    return 2;
  else
    return 3;
  end;
end;

function block_of(r: row_t; i: bit_t): block_t;
begin
  return r * BITS + i;
end;

function in_level(r: row_t; i: bit_t; l: level_t): boolean;
begin
  return l < LEVELS & level_of(block_of(r, i)) = l;
end;

function row_meets(r: row_t; l: level_t): boolean;
begin
  return exists i: bit_t do in_level(r, i, l) end;
end;

function above(r: row_t; i: bit_t; l: level_t): boolean;
begin
  return level_of(block_of(r, i)) > l;
end;

function mask_bit(m: 0..3; i: bit_t): boolean;
begin
  return (i = 0 & m % 2 = 1) | (i = 1 & m >= 2);
end;

function parity_of(l: level_t): parity_t;
begin
  return l % 2;
end;

function jobs_of(par: parity_t): boolean;
begin
  return next_job[par] | exists b: block_t do job[b][par] end;
end;

function any_jobs(): boolean;
begin
  return jobs_of(0) | jobs_of(1);
end;

function queue_count(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if ready[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- slots are interchangeable, so keep valid ones first and in row order
procedure sort_window();
var t: slot_state_t;
begin
  for pass: slot_t do
    for s: 0..SLOTS-2 do
      if (!window[s].valid & window[s + 1].valid) |
         (window[s].valid & window[s + 1].valid & window[s].row > window[s + 1].row) then
        t := window[s];
        window[s] := window[s + 1];
        window[s + 1] := t;
      end;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  window[s].valid := false;
  undefine window[s].stage;
  undefine window[s].row;
  undefine window[s].word;
  undefine window[s].taken;
  undefine window[s].fill;
end;

procedure take(b: block_t);
begin
  if extracted[b] then
    error "block extracted twice in one step";
  end;
  if !wanted[b] then
    error "stale bit extracted";
  end;
  extracted[b] := true;
  ready[b] := true;
  used := true;
end;

ruleset start: 0..STARTS-1 do
  startstate "step begins"
  var code: 0..4;
  var rest: 0..STARTS-1;
  begin
    rest := start;
    for r: row_t do
      code := rest % 5;
      rest := rest / 5;
      -- codes 0 and 1: summary clear over stale contents, 2 to 4: marked word
      summary[r] := code >= 2;
      for i: bit_t do
        switch code
        case 0: sram[r][i] := false;
        case 1: sram[r][i] := true;
        case 2: sram[r][i] := i = 0;
        case 3: sram[r][i] := i = 1;
        else sram[r][i] := true;
        end;
      end;
    end;
    for s: slot_t do
      free_slot(s);
    end;
    for b: block_t do
      ready[b] := false;
      outstanding[b] := false;
      job[b][0] := false;
      job[b][1] := false;
      wanted[b] := summary[b / BITS] & sram[b / BITS][b % BITS];
      extracted[b] := false;
      issued[b] := false;
    end;
    next_job[0] := false;
    next_job[1] := false;
    scan := 0;
    phase := OPEN;
    issue_ok := true;
    used := false;
    done := false;
  end;
end;

-- one clock cycle, with the merged mark of the cycle (row r, bits m, or a
-- next-half write) as its input
ruleset r: row_t; m: 0..3; nx: boolean do
  rule "clock"
    !done &
    (nx -> (r = 0 & m = 0 & (next_job[0] | next_job[1]))) &
    (m > 0 -> forall i: bit_t do
                mask_bit(m, i) -> (job[block_of(r, i)][0] | job[block_of(r, i)][1])
              end) &
    (m = 0 -> r = 0)
  ==>
  var mark: word_t;
  var current: boolean;
  var hit: boolean;
  var hit_slot: slot_t;
  var to_ram: boolean;
  var port_busy: boolean;
  var old: array [slot_t] of slot_state_t;
  var in_range: boolean;
  var busy: boolean;
  var close: boolean;
  var release: boolean;
  var room: 0..QUEUE;
  var found: boolean;
  var pick: slot_t;
  var want_load: boolean;
  var load_row: row_t;
  var free: boolean;
  var free_at: slot_t;
  var best: block_t;
  var best_exact: boolean;
  var best_valid: boolean;
  var c: block_t;
  var count: 0..BLOCKS;
  begin
    old := window;

    -- mark input and its ghost
    current := m > 0;
    for i: bit_t do
      mark[i] := mask_bit(m, i);
    end;
    hit := false;
    undefine hit_slot;
    for s: slot_t do
      if current & old[s].valid & old[s].row = r & (MERGE_INTO_LOADS | old[s].stage = 0) then
        hit := true;
        hit_slot := s;
      end;
    end;
    for i: bit_t do
      if mark[i] then
        c := block_of(r, i);
        job[c][0] := false;
        job[c][1] := false;
        if !extracted[c] then
          if phase = DONE | level_of(c) < scan | (level_of(c) = scan & phase != OPEN) then
            error "mark for a closed level";
          end;
          wanted[c] := true;
        end;
      end;
    end;
    if nx then
      next_job[0] := false;
      next_job[1] := false;
    end;

    -- barrier state seen by close and release
    release := RELEASE_BEFORE_CLOSE & phase != DONE & issue_ok &
               (scan = 0 | !jobs_of(parity_of(scan + 1)));
    busy := false;
    if phase = OPEN then
      for s: slot_t do
        if old[s].valid then
          if old[s].stage > 0 then
            busy := busy | row_meets(old[s].row, scan);
          else
            for i: bit_t do
              busy := busy | (old[s].word[i] & in_level(old[s].row, i, scan));
            end;
          end;
        end;
      end;
      for rr: row_t do
        busy := busy | (summary[rr] & row_meets(rr, scan));
      end;
      for i: bit_t do
        busy := busy | (mark[i] & in_level(r, i, scan));
      end;
    end;
    close := phase = OPEN & issue_ok & (scan = 0 | !jobs_of(parity_of(scan + 1))) & !busy;
    if !RELEASE_BEFORE_CLOSE then
      release := close;
    end;

    -- merge, allocate or write the SRAM
    to_ram := false;
    free := false;
    undefine free_at;
    for s: slot_t do
      if !old[s].valid & !free then
        free := true;
        free_at := s;
      end;
    end;
    if hit then
      for i: bit_t do
        window[hit_slot].word[i] := window[hit_slot].word[i] | (mark[i] & !old[hit_slot].taken[i]);
      end;
    elsif current & !summary[r] & free then
      window[free_at].valid := true;
      window[free_at].stage := 0;
      window[free_at].row := r;
      window[free_at].word := mark;
      for i: bit_t do
        window[free_at].taken[i] := false;
      end;
      undefine window[free_at].fill;
      free := false;
      for s: slot_t do
        if !window[s].valid & !free then
          free := true;
          free_at := s;
        end;
      end;
    elsif current then
      to_ram := true;
    end;
    port_busy := to_ram | nx;

    -- SRAM read of a load, then its data one cycle later
    for s: slot_t do
      if old[s].valid & old[s].stage = 2 then
        window[s].fill := sram[old[s].row];
        window[s].stage := 1;
      elsif old[s].valid & old[s].stage = 1 then
        for i: bit_t do
          window[s].word[i] := window[s].word[i] | (old[s].fill[i] & !window[s].taken[i]);
        end;
        undefine window[s].fill;
        window[s].stage := 0;
      end;
    end;

    if to_ram then
      for i: bit_t do
        if summary[r] then
          sram[r][i] := sram[r][i] | mark[i];
        else
          sram[r][i] := mark[i];
        end;
      end;
      summary[r] := true;
    end;

    -- merge and scan: first and last set bit of the lowest word in range
    if phase = OPEN then
      room := QUEUE - queue_count();
      found := false;
      undefine pick;
      for s: slot_t do
        if !found & old[s].valid & old[s].stage = 0 then
          in_range := false;
          for i: bit_t do
            in_range := in_range | (window[s].word[i] & in_level(old[s].row, i, scan));
          end;
          if in_range then
            found := true;
            pick := s;
          end;
        end;
      end;
      if found then
        for i: bit_t do
          if room > 0 & window[pick].word[i] & in_level(window[pick].row, i, scan) then
            room := room - 1;
            window[pick].word[i] := false;
            window[pick].taken[i] := true;
            take(block_of(window[pick].row, i));
          end;
        end;
      end;
    end;

    -- load the next summary word of the open level, or make room for it
    want_load := false;
    undefine load_row;
    if phase = OPEN then
      for rr: row_t do
        if !want_load & summary[rr] & row_meets(rr, scan) then
          want_load := true;
          load_row := rr;
        end;
      end;
    end;
    if want_load & free then
      for s: slot_t do
        if window[s].valid & window[s].row = load_row then
          error "word loaded while the window holds it";
        end;
      end;
      window[free_at].valid := true;
      window[free_at].stage := 2;
      window[free_at].row := load_row;
      for i: bit_t do
        window[free_at].word[i] := false;
        window[free_at].taken[i] := false;
      end;
      undefine window[free_at].fill;
      summary[load_row] := false;
    elsif want_load & !port_busy then
      found := false;
      for s: slot_t do
        if old[s].valid & old[s].stage = 0 & !(hit & hit_slot = s) &
           (EVICT_EMPTY | exists i: bit_t do old[s].word[i] end) &
           !exists i: bit_t do old[s].taken[i] | (old[s].word[i] & in_level(old[s].row, i, scan)) end then
          found := true;
          pick := s;
        end;
      end;
      if found then
        sram[window[pick].row] := window[pick].word;
        summary[window[pick].row] := true;
        free_slot(pick);
      end;
    end;

    -- empty words with no extracted bits leave
    for s: slot_t do
      if old[s].valid & window[s].valid & old[s].stage = 0 & !(hit & hit_slot = s) &
         window[s].row = old[s].row &
         forall i: bit_t do !old[s].word[i] & !old[s].taken[i] end then
        free_slot(s);
      end;
    end;

    -- extracted masks clear once the level below can send no more marks
    if release then
      for s: slot_t do
        if window[s].valid then
          for i: bit_t do
            window[s].taken[i] := false;
          end;
        end;
      end;
    end;

    -- level control
    if close then
      for b: block_t do
        if level_of(b) = scan & wanted[b] & !extracted[b] then
          error "level closed with a marked block";
        end;
      end;
      if used then
        phase := DRAIN;
      else
        best_valid := false;
        best_exact := false;
        undefine best;
        for s: slot_t do
          if window[s].valid then
            for i: bit_t do
              c := block_of(window[s].row, i);
              if above(window[s].row, i, scan) &
                 (window[s].stage > 0 | window[s].word[i]) &
                 (!best_valid | c < best) then
                best_valid := true;
                best := c;
                best_exact := window[s].stage = 0;
              end;
            end;
          end;
        end;
        for rr: row_t do
          for i: bit_t do
            c := block_of(rr, i);
            if summary[rr] & above(rr, i, scan) & (!best_valid | c < best) then
              best_valid := true;
              best := c;
              best_exact := false;
            end;
          end;
        end;
        if !best_valid then
          phase := DONE;
        else
          scan := level_of(best);
          issue_ok := true;
          if best_exact then
            for s: slot_t do
              if window[s].valid & window[s].row = best / BITS then
                window[s].word[best % BITS] := false;
                window[s].taken[best % BITS] := true;
              end;
            end;
            take(best);
          end;
        end;
      end;
    elsif phase = DRAIN then
      count := 0;
      for b: block_t do
        if ready[b] then
          count := count + 1;
        end;
      end;
      if count = 0 then
        if scan + 1 = LEVELS then
          phase := DONE;
        else
          scan := scan + 1;
          phase := OPEN;
          used := false;
          issue_ok := false;
        end;
      end;
    end;
    if !issue_ok & !exists b: block_t do outstanding[b] end then
      issue_ok := true;
    end;

    -- the step ends
    if phase = DONE & !any_jobs() & !exists b: block_t do outstanding[b] end then
      for b: block_t do
        if wanted[b] & !issued[b] then
          error "marked block never issued";
        end;
      end;
      for s: slot_t do
        if window[s].valid then
          if exists i: bit_t do window[s].word[i] end then
            error "marks left in the window";
          end;
        end;
      end;
      for rr: row_t do
        if summary[rr] then
          error "marks left in the SRAM";
        end;
      end;
      done := true;
    end;

    sort_window();
  end;
end;

invariant "a window word is never in the summary"
  forall s: slot_t do
    window[s].valid -> !summary[window[s].row]
  end;

-- returns and issue fall between clock edges

ruleset rb: block_t; e: 0..BLOCKS+1 do
  rule "return"
    outstanding[rb] &
    (e < BLOCKS -> level_of(e) > level_of(rb) & !job[e][parity_of(level_of(rb))]) &
    (e = BLOCKS + 1 -> !next_job[parity_of(level_of(rb))])
  ==>
  begin
    outstanding[rb] := false;
    if e < BLOCKS then
      job[e][parity_of(level_of(rb))] := true;
    elsif e = BLOCKS + 1 then
      next_job[parity_of(level_of(rb))] := true;
    end;
  end;
end;

rule "issue"
  issue_ok & phase != DONE & exists b: block_t do ready[b] end
==>
begin
  for b: block_t do
    if ready[b] then
      if issued[b] then
        error "block issued twice in one step";
      end;
      ready[b] := false;
      issued[b] := true;
      outstanding[b] := true;
    end;
  end;
end;

cover "level wider than the window"
  scan = 1 &
  forall s: slot_t do
    window[s].valid & exists i: bit_t do window[s].taken[i] end
  end &
  exists rr: row_t do summary[rr] & row_meets(rr, scan) end;

cover "mark merged into a load in flight"
  exists s: slot_t do
    window[s].valid & window[s].stage > 0 & exists i: bit_t do window[s].word[i] end
  end;

cover "repeat mark of an extracted block"
  exists b: block_t do extracted[b] & (job[b][0] | job[b][1]) end;

cover "word shared by the open level and the next"
  scan = 0 & phase = OPEN &
  exists s: slot_t do window[s].valid & window[s].row = 0 & window[s].word[1] end;

cover "jump over an empty level into a shared word"
  scan = 3 & extracted[7] & !wanted[6];

rule "step over"
  done
==>
begin
end;

liveness "the step ends"
  done;
