const
  PORTS: 2;
  SLOTS: 1;
  DEPTH: 2;
  BLOCKS: 4;
  LEVELS: 3;
  JOB_MAX: 2;

  -- false lets software raise the link before the far side has seen it fall
  LINK_LOW_LONG_ENOUGH: true;

type
  port_t: scalarset(PORTS);
  block_t: 0..BLOCKS-1;
  level_t: 0..LEVELS;
  parity_t: 0..1;
  source_t: 0..2;
  count_t: 0..JOB_MAX;

  transfer_t: record
    changed: boolean;
    target: block_t;
    next: boolean;
    last: boolean;
    block: block_t;
  end;

  entry_t: record
    changed: boolean;
    target: block_t;
    next: boolean;
    tag: parity_t;
  end;

  fifo_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of entry_t;
  end;

  unit_t: record
    link: boolean;
    credit: 0..DEPTH;
    held: boolean;
    block: block_t;
    changed: boolean;
  end;

var
  link: boolean;
  iss_credit: array [port_t] of 0..SLOTS;
  fifo: array [port_t] of fifo_t;

  -- issues, credits and returns reach the far side at once, and only the
  -- link level is delayed, because its order against them is the hazard
  link_wire: array [port_t] of 0..3;
  unit: array [port_t] of unit_t;

  return_jobs: array [block_t] of array [parity_t] of count_t;
  next_jobs: array [block_t] of array [source_t] of count_t;

  mark: array [block_t] of boolean;
  taken: array [block_t] of boolean;
  ready: array [block_t] of boolean;
  next_mark: array [block_t] of boolean;

  active: boolean;
  pending: boolean;
  beats_in: boolean;
  scan: level_t;
  closed: boolean;
  issuing: level_t;
  outstanding: 0..PORTS*SLOTS;

  issued: array [block_t] of boolean;
  returned: array [block_t] of boolean;
  armed: boolean;
  resets: 0..1;

function level_of(b: block_t): level_t;
begin
  if b < 2 then
    return 0;
  elsif b = 2 then
    return 1;
  else
    return 2;
  end;
end;

function parity_of(l: level_t): parity_t;
begin
  return l % 2;
end;

function parity_busy(par: parity_t): boolean;
begin
  for b: block_t do
    if return_jobs[b][par] > 0 | next_jobs[b][par] > 0 then
      return true;
    end;
  end;
  for p: port_t do
    for i: 0..DEPTH-1 do
      if i < fifo[p].count then
        if fifo[p].slot[i].changed & fifo[p].slot[i].tag = par then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function returns_busy(): boolean;
begin
  for p: port_t do
    if fifo[p].count > 0 then
      return true;
    end;
  end;
  return parity_busy(0) | parity_busy(1);
end;

function exchange_busy(): boolean;
begin
  for b: block_t do
    if next_jobs[b][2] > 0 then
      return true;
    end;
  end;
  return false;
end;

function in_flight(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if issued[b] & !returned[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  if active | pending then
    return false;
  end;
  for p: port_t do
    if fifo[p].count > 0 | unit[p].held then
      return false;
    end;
  end;
  return !returns_busy() & !exchange_busy();
end;

function steady(p: port_t): boolean;
begin
  return link & unit[p].link & link_wire[p] = 0;
end;

procedure clear_step();
begin
  for b: block_t do
    taken[b] := false;
    ready[b] := false;
    issued[b] := false;
    returned[b] := false;
  end;
  undefine scan;
  undefine closed;
  undefine issuing;
  outstanding := 0;
  active := false;
end;

procedure clear_core();
begin
  link := false;
  for p: port_t do
    iss_credit[p] := 0;
    fifo[p].count := 0;
    undefine fifo[p].slot;
  end;
  for b: block_t do
    mark[b] := false;
    next_mark[b] := false;
    for par: parity_t do
      return_jobs[b][par] := 0;
    end;
    for s: source_t do
      next_jobs[b][s] := 0;
    end;
  end;
  pending := false;
  beats_in := false;
  clear_step();
end;

procedure unit_down(p: port_t);
begin
  unit[p].link := false;
  unit[p].credit := 0;
  unit[p].held := false;
  undefine unit[p].block;
  undefine unit[p].changed;
end;

procedure sample_return(p: port_t; m: transfer_t);
var n: 0..DEPTH;
begin
  if link then
    if !active then
      error "return outside a step";
    end;
    if fifo[p].count = DEPTH then
      error "return fifo overflow";
    end;
    if level_of(m.block) != issuing then
      error "return sampled while another level issues";
    end;
    n := fifo[p].count;
    fifo[p].slot[n].changed := m.changed;
    if m.changed then
      fifo[p].slot[n].target := m.target;
      fifo[p].slot[n].next := m.next;
      fifo[p].slot[n].tag := parity_of(issuing);
    end;
    fifo[p].count := n + 1;
    if m.last then
      if outstanding = 0 then
        error "last transfer with no block outstanding";
      end;
      outstanding := outstanding - 1;
      returned[m.block] := true;
    end;
  end;
end;

procedure send_return(p: port_t; m: transfer_t);
begin
  unit[p].credit := unit[p].credit - 1;
  if m.last then
    unit[p].held := false;
    undefine unit[p].block;
    undefine unit[p].changed;
    if link then
      if iss_credit[p] = SLOTS then
        error "issue credit beyond the slots of the unit";
      end;
      iss_credit[p] := iss_credit[p] + 1;
    end;
  end;
  sample_return(p, m);
end;

ruleset arm: boolean do
  startstate "after core reset"
  begin
    clear_core();
    for p: port_t do
      link_wire[p] := 0;
      unit_down(p);
    end;
    armed := arm;
    resets := 0;
  end;
end;

-- link control

rule "core reset"
  armed & resets = 0
==>
begin
  resets := 1;
  if link then
    for p: port_t do
      link_wire[p] := link_wire[p] + 1;
    end;
  end;
  clear_core();
end;

rule "control enable"
  !link &
  (!LINK_LOW_LONG_ENOUGH |
   forall p: port_t do
     !unit[p].link & link_wire[p] = 0
   end)
==>
begin
  link := true;
  for p: port_t do
    link_wire[p] := link_wire[p] + 1;
  end;
end;

-- step control and intake

rule "step start"
  link & !pending
==>
begin
  pending := true;
end;

ruleset b: block_t do
  rule "exchange mark"
    link & !beats_in & (b = 1 | b = 2) & next_jobs[b][2] = 0 & !next_mark[b]
  ==>
  begin
    next_jobs[b][2] := 1;
  end;
end;

rule "last beat"
  link & !beats_in
==>
begin
  beats_in := true;
end;

rule "swap halves"
  link & pending & !active & beats_in & !exchange_busy() & !returns_busy()
==>
begin
  for b: block_t do
    mark[b] := next_mark[b];
    next_mark[b] := false;
  end;
  active := true;
  pending := false;
  beats_in := false;
  scan := 0;
  closed := false;
  issuing := 0;
  outstanding := 0;
end;

-- return ports

ruleset p: port_t do
  rule "return fifo to walker"
    fifo[p].count > 0
  ==>
  var e: entry_t;
  begin
    e := fifo[p].slot[0];
    for i: 0..DEPTH-2 do
      if i + 1 < fifo[p].count then
        fifo[p].slot[i] := fifo[p].slot[i + 1];
      end;
    end;
    fifo[p].count := fifo[p].count - 1;
    undefine fifo[p].slot[fifo[p].count];
    if e.changed then
      if e.next then
        assert next_jobs[e.target][e.tag] < JOB_MAX "job bound of the model";
        next_jobs[e.target][e.tag] := next_jobs[e.target][e.tag] + 1;
      else
        assert return_jobs[e.target][e.tag] < JOB_MAX "job bound of the model";
        return_jobs[e.target][e.tag] := return_jobs[e.target][e.tag] + 1;
      end;
    end;
    if unit[p].link & link_wire[p] = 0 then
      if unit[p].credit = DEPTH then
        error "return credit beyond the fifo depth";
      end;
      unit[p].credit := unit[p].credit + 1;
    end;
  end;

end;

-- mark network

ruleset b: block_t; par: parity_t do
  rule "current mark written"
    return_jobs[b][par] > 0
  ==>
  begin
    return_jobs[b][par] := return_jobs[b][par] - 1;
    if !active then
      error "current-half mark outside a step";
    end;
    if !taken[b] then
      if scan = LEVELS | level_of(b) < scan | (level_of(b) = scan & closed) then
        error "mark lands in a closed level";
      end;
      mark[b] := true;
    end;
  end;
end;

ruleset b: block_t; s: source_t do
  rule "next mark written"
    next_jobs[b][s] > 0
  ==>
  begin
    next_jobs[b][s] := next_jobs[b][s] - 1;
    next_mark[b] := true;
  end;
end;

-- scanner and barrier

ruleset b: block_t do
  rule "extract"
    active & scan < LEVELS & !closed & level_of(b) = scan & mark[b]
  ==>
  begin
    mark[b] := false;
    taken[b] := true;
    ready[b] := true;
  end;
end;

rule "close level"
  active & scan < LEVELS & !closed & issuing = scan &
  (scan = 0 | !parity_busy(parity_of(scan + 1))) &
  forall b: block_t do level_of(b) != scan | !mark[b] end
==>
begin
  closed := true;
end;

rule "open next level"
  active & scan < LEVELS & closed &
  forall b: block_t do !ready[b] end
==>
begin
  scan := scan + 1;
  closed := false;
end;

rule "issuing level moves on"
  active & issuing < scan & outstanding = 0
==>
begin
  issuing := issuing + 1;
end;

rule "step done"
  active & scan = LEVELS & issuing = LEVELS & !returns_busy()
==>
begin
  for b: block_t do
    if mark[b] then
      error "marked block left at the end of the step";
    end;
    if taken[b] & !(issued[b] & returned[b]) then
      error "taken block not issued and returned";
    end;
  end;
  clear_step();
end;

-- issue ports

ruleset p: port_t; b: block_t do
  rule "issue"
    active & link & ready[b] & level_of(b) = issuing & iss_credit[p] > 0
  ==>
  begin
    if issued[b] then
      error "block issued twice in one step";
    end;
    for other: block_t do
      if issued[other] & level_of(other) < level_of(b) & !returned[other] then
        error "block issued before the level below returned";
      end;
    end;
    ready[b] := false;
    issued[b] := true;
    iss_credit[p] := iss_credit[p] - 1;
    outstanding := outstanding + 1;
    if !unit[p].link then
      error "issue while the unit sees the link down";
    end;
    if unit[p].held then
      error "issue without a free slot";
    end;
    unit[p].held := true;
    unit[p].block := b;
    unit[p].changed := false;
  end;
end;

-- evaluation units

ruleset p: port_t do
  rule "unit sees link fall"
    link_wire[p] > 0 & unit[p].link
  ==>
  begin
    link_wire[p] := link_wire[p] - 1;
    unit_down(p);
  end;

  rule "unit sees link rise"
    link_wire[p] > 0 & !unit[p].link
  ==>
  begin
    link_wire[p] := link_wire[p] - 1;
    unit[p].link := true;
    if link & link_wire[p] = 0 then
      if unit[p].credit + fifo[p].count > 0 | iss_credit[p] > 0 then
        error "credits left over from before the link fell";
      end;
      unit[p].credit := DEPTH;
      iss_credit[p] := SLOTS;
    end;
  end;

  rule "unit returns last"
    unit[p].link & unit[p].held & unit[p].credit > 0
  ==>
  var m: transfer_t;
  begin
    undefine m;
    m.changed := false;
    m.last := true;
    m.block := unit[p].block;
    send_return(p, m);
  end;

  ruleset t: block_t; nx: boolean; last: boolean do
    rule "unit returns changed cone"
      unit[p].link & unit[p].held & unit[p].credit > 0 & !unit[p].changed &
      ((nx & t = 0) | (!nx & level_of(t) > level_of(unit[p].block)))
    ==>
    var m: transfer_t;
    begin
      m.changed := true;
      m.target := t;
      m.next := nx;
      m.last := last;
      m.block := unit[p].block;
      unit[p].changed := true;
      send_return(p, m);
    end;
  end;
end;

-- properties

invariant "issue credits conserved"
  forall p: port_t do
    !steady(p) |
    iss_credit[p] + (unit[p].held ? 1 : 0) = SLOTS
  end;

invariant "return credits conserved"
  forall p: port_t do
    !steady(p) |
    fifo[p].count + unit[p].credit = DEPTH
  end;

invariant "return marks written before step done"
  active | !returns_busy();

invariant "outstanding matches issued blocks"
  !active | outstanding = in_flight();

cover "return fifo full"
  exists p: port_t do fifo[p].count = DEPTH end;

cover "block held at a unit when the link falls"
  exists p: port_t do unit[p].held & link_wire[p] > 0 end;

cover "repeat mark of an extracted block"
  exists b: block_t do taken[b] & (return_jobs[b][0] > 0 | return_jobs[b][1] > 0) end;

cover "marks of two levels in flight"
  parity_busy(0) & parity_busy(1);

-- armed runs check liveness only after their reset, because the unarmed
-- start covers the states before it and a reset would mask a deadlock
liveness "every step ends"
  (armed & resets = 0) | quiet();
