-- Merge slice message model

const
  FLOWS: 2;
  WINDOW: 4;
  SEQ_SPACE: 32;
  HALF_SPACE: 16;
  DESC_SPACE: 8;
  CELLS: 5;
  LATE_ENTRIES: 1;
  QUEUE_DEPTH: 8;
  FAULTS: 2;
  SEQUENCE_ERRORS: 1;
  SKEW: 1;
  REBASE_HOLES_MAX: 6;
  SLIDE_MAX: 2 * WINDOW - 1;

  -- design switches, all true for the decided design
  CONDITIONAL_CLEAR: true;
  USE_LATE_STORE: true;
  CLOSE_WAITS_FOR_HEAD: true;
  ENGINE_CHECKS_CLOSING: true;
  REBASE_NEEDS_EMPTY_WINDOW: true;
  SLIDE_NEEDS_ARRIVAL: true;
  REBASE_OVER_WAITING_CELLS: true;
  JUMP_MOVES_E: true;

type
  flow_t: 0..FLOWS-1;
  plane_t: 0..1;
  bit_t: 0..1;
  seq_t: 0..SEQ_SPACE-1;
  pos_t: 0..WINDOW-1;
  cell_t: 0..CELLS-1;
  index_t: 0..CELLS;
  late_t: 0..LATE_ENTRIES-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fault_t: 0..FAULTS;
  desc_seq_t: 0..DESC_SPACE-1;
  first_t: 0..2;

  -- A jump takes no slot and carries the whole number of the copy behind it.
  descriptor_t: record
    flow: flow_t;
    jump: boolean;
    seq_low: desc_seq_t;
    slot: cell_t;
    number: seq_t;
  end;

  late_entry_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
    slot: cell_t;
  end;

  engine_state_t: enum { ENGINE_IDLE, ENGINE_FILL };

  ghost_cell_t: record
    first: first_t;
    marked: boolean;
    released: boolean;
    passed_over: boolean;
  end;

var
  -- fabric
  sent: array[flow_t] of array[plane_t] of index_t;
  jump_at: index_t;
  jump: seq_t;
  faults: fault_t;
  reset_done: boolean;
  close_done: boolean;

  -- filter and flow state
  bitmap: array[plane_t] of array[flow_t] of array[pos_t] of bit_t;
  expected: array[flow_t] of seq_t;
  base: array[flow_t] of seq_t;
  gap: array[flow_t] of seq_t;
  open: array[flow_t] of boolean;
  closing: array[flow_t] of boolean;
  close_remaining: queue_count_t;

  -- cell buffer
  slot_busy: array[flow_t] of array[cell_t] of boolean;
  slot_plane: array[flow_t] of array[cell_t] of plane_t;

  -- descriptor queue
  queue: array[queue_index_t] of descriptor_t;
  queue_count: queue_count_t;

  -- late store
  late: array[late_t] of late_entry_t;

  -- release engine
  engine_state: engine_state_t;
  engine_head: descriptor_t;
  engine_target: seq_t;
  engine_next: seq_t;

  -- checker
  ghost: array[flow_t] of array[cell_t] of ghost_cell_t;
  egress_valid: array[flow_t] of boolean;
  egress_next: array[flow_t] of seq_t;
  egress_jump: array[flow_t] of boolean;
  egress_jump_to: array[flow_t] of seq_t;

-- sequence arithmetic

function seq_add(a: seq_t; b: 0..SEQ_SPACE): seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function flow_cells(f: flow_t): index_t;
begin
  if f = 0 then
    return CELLS;
  end;
  return 1;
end;

function cell_seq(f: flow_t; k: cell_t): seq_t;
begin
  if f = 0 then
    if k >= jump_at then
      return seq_add(seq_add(SEQ_SPACE - 2, k), jump);
    end;
    return seq_add(SEQ_SPACE - 2, k);
  end;
  return seq_add(5, k);
end;

-- bitmap access

function arrived(f: flow_t; m: seq_t): boolean;
var
  p: pos_t;
  parity: bit_t;
begin
  p := m % WINDOW;
  parity := (m / WINDOW) % 2;
  return (bitmap[0][f][p] ^ bitmap[1][f][p]) != parity;
end;

procedure toggle(x: plane_t; f: flow_t; m: seq_t);
var
  p: pos_t;
begin
  p := m % WINDOW;
  bitmap[x][f][p] := 1 - bitmap[x][f][p];
end;

procedure rewrite_window(f: flow_t; s: seq_t);
var
  m: seq_t;
begin
  for i: 0..WINDOW-1 do
    m := seq_add(s, i);
    bitmap[0][f][m % WINDOW] := (m / WINDOW) % 2;
    bitmap[1][f][m % WINDOW] := 0;
  end;
end;

function window_arrival_between(f: flow_t; first: 0..SEQ_SPACE; last: 0..SEQ_SPACE): boolean;
begin
  for i: 0..WINDOW-1 do
    if i >= first & i <= last & arrived(f, seq_add(base[f], i)) then
      return true;
    end;
  end;
  return false;
end;

function window_has_arrival(f: flow_t; first: 0..WINDOW): boolean;
begin
  return window_arrival_between(f, first, WINDOW - 1);
end;

-- ghost bookkeeping

procedure ghost_clear_flow(f: flow_t);
begin
  for k: cell_t do
    ghost[f][k].first := 2;
    ghost[f][k].marked := false;
    ghost[f][k].released := false;
    ghost[f][k].passed_over := false;
  end;
  egress_valid[f] := false;
  undefine egress_next[f];
  egress_jump[f] := false;
  undefine egress_jump_to[f];
end;

procedure ghost_release_number(f: flow_t; n: seq_t);
begin
  for k: cell_t do
    if k < flow_cells(f) & cell_seq(f, k) = n then
      ghost[f][k].marked := false;
    end;
  end;
end;

-- slots

procedure free_slot(f: flow_t; k: cell_t);
begin
  assert slot_busy[f][k] "slot freed twice";
  slot_busy[f][k] := false;
  undefine slot_plane[f][k];
end;

procedure late_drop(i: late_t);
begin
  free_slot(late[i].flow, late[i].slot);
  late[i].valid := false;
  undefine late[i].flow;
  undefine late[i].seq;
  undefine late[i].slot;
end;

-- queue

procedure queue_push(f: flow_t; s: seq_t; k: cell_t);
begin
  assert queue_count < QUEUE_DEPTH "descriptor queue overflow";
  queue[queue_count].flow := f;
  queue[queue_count].jump := false;
  queue[queue_count].seq_low := s % DESC_SPACE;
  queue[queue_count].slot := k;
  queue_count := queue_count + 1;
end;

procedure queue_push_jump(f: flow_t; s: seq_t);
begin
  assert queue_count < QUEUE_DEPTH "descriptor queue overflow";
  queue[queue_count].flow := f;
  queue[queue_count].jump := true;
  queue[queue_count].number := s;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if close_remaining > 0 then
    close_remaining := close_remaining - 1;
  end;
end;

-- egress checker

procedure egress(f: flow_t; n: seq_t; hole: boolean; k: cell_t; x: plane_t);
begin
  assert open[f] "release of a flow that is not open";
  assert !closing[f] "release of a closing flow";
  assert egress_valid[f] "release without an open sequence";
  if egress_jump[f] & n = egress_jump_to[f] & n != egress_next[f] then
    for j: cell_t do
      if j < flow_cells(f) & seq_diff(cell_seq(f, j), egress_next[f]) < seq_diff(n, egress_next[f]) then
        assert !(ghost[f][j].marked & slot_busy[f][j]) "kept cell skipped by a rebase";
      end;
    end;
    egress_next[f] := n;
  end;
  if egress_jump[f] & n = egress_jump_to[f] then
    egress_jump[f] := false;
    undefine egress_jump_to[f];
  end;
  assert n = egress_next[f] "release out of order";
  if hole then
    for j: cell_t do
      if j < flow_cells(f) & cell_seq(f, j) = n then
        assert !(ghost[f][j].marked & slot_busy[f][j]) "kept cell released as a hole";
        assert !ghost[f][j].passed_over "delivered cell released as a hole";
        ghost[f][j].released := true;
      end;
    end;
  else
    assert cell_seq(f, k) = n "payload of another number";
    assert ghost[f][k].first = x "payload is not the first good copy";
    assert !ghost[f][k].released "cell released twice";
    ghost[f][k].released := true;
  end;
  ghost_release_number(f, n);
  egress_next[f] := seq_add(n, 1);
end;

procedure egress_open(f: flow_t; s: seq_t);
begin
  egress_valid[f] := true;
  egress_next[f] := s;
end;

-- filter

procedure keep(x: plane_t; f: flow_t; k: cell_t; s: seq_t; late_copy: boolean; wrong: boolean);
var
  placed: boolean;
begin
  assert !wrong "copy with a sequence bit in error taken";
  toggle(x, f, s);
  ghost[f][k].marked := true;
  assert !slot_busy[f][k] "slot already holds this cell";
  if late_copy & USE_LATE_STORE then
    placed := false;
    for i: late_t do
      if !placed & !late[i].valid then
        late[i].valid := true;
        late[i].flow := f;
        late[i].seq := s;
        late[i].slot := k;
        placed := true;
      end;
    end;
    if placed then
      slot_busy[f][k] := true;
      slot_plane[f][k] := x;
    else
      cover "late overflow" true;
    end;
  else
    slot_busy[f][k] := true;
    slot_plane[f][k] := x;
    queue_push(f, s, k);
  end;
end;

-- judge a good copy of cell k that carries number s, which differs from the cell's own when wrong
procedure filter_good(x: plane_t; f: flow_t; k: cell_t; s: seq_t; wrong: boolean);
var
  d: seq_t;
  new_base: seq_t;
  m: seq_t;
begin
  if closing[f] then
    return;
  end;
  if !wrong & ghost[f][k].first = 2 then
    ghost[f][k].first := x;
  end;

  -- open a closed flow
  if !open[f] then
    cover "open a closed flow" true;
    open[f] := true;
    expected[f] := s;
    base[f] := s;
    gap[f] := 0;
    rewrite_window(f, s);
    egress_open(f, s);
    keep(x, f, k, s, false, wrong);
    return;
  end;

  d := seq_diff(s, base[f]);
  if d < WINDOW then
    if arrived(f, s) then
      assert wrong | ghost[f][k].first != x "first good copy judged a duplicate";
    else
      keep(x, f, k, s, window_has_arrival(f, d + 1), wrong);
    end;

  -- rebase SKEW below the copy, whose cell walks the gap within the limit and then the skew
  elsif d < HALF_SPACE & !(REBASE_NEEDS_EMPTY_WINDOW & window_has_arrival(f, 0)) then
    cover "rebase" true;
    assert base[f] = expected[f] "rebase with the window base ahead of E";
    new_base := seq_diff(s, SKEW);
    if d <= REBASE_HOLES_MAX then
      gap[f] := seq_diff(new_base, base[f]);
    else
      cover "rebase past the hole limit" true;
      gap[f] := 0;
      egress_jump[f] := true;
      egress_jump_to[f] := new_base;
    end;
    expected[f] := new_base;
    base[f] := new_base;
    rewrite_window(f, new_base);
    keep(x, f, k, s, false, wrong);

  -- slide the window to s - (WINDOW - 1) while a number from s - WINDOW on has arrived
  elsif d <= SLIDE_MAX & window_has_arrival(f, 0)
        & (!SLIDE_NEEDS_ARRIVAL | window_arrival_between(f, d - WINDOW, WINDOW - 1)) then
    if window_arrival_between(f, 0, d - WINDOW) then
      cover "slide past a waiting cell" true;
      assert !wrong "copy with a sequence bit in error slides past a waiting cell";
    else
      cover "slide over lost numbers" true;
    end;
    new_base := seq_diff(s, WINDOW - 1);
    for i: 0..WINDOW-1 do
      m := seq_add(base[f], i);
      if i <= d - WINDOW & !arrived(f, m) then
        toggle(0, f, m);
      end;
    end;
    base[f] := new_base;
    keep(x, f, k, s, false, wrong);

  -- Rebase only the window base SKEW below the copy and queue a jump ahead of it. E stays for the
  -- waiting cells, and the engine moves it at the jump.
  elsif REBASE_OVER_WAITING_CELLS & d < HALF_SPACE then
    cover "rebase over waiting cells" true;
    if seq_diff(s, expected[f]) >= DESC_SPACE then
      cover "rebase over waiting cells beyond the descriptor's reach" true;
    end;
    new_base := seq_diff(s, SKEW);
    base[f] := new_base;
    rewrite_window(f, new_base);
    queue_push_jump(f, s);
    keep(x, f, k, s, false, wrong);

  -- discard, so the copy does not count as the first
  elsif !wrong & ghost[f][k].first = x then
    ghost[f][k].first := 2;

    -- a first good copy ahead of the window base is lost, unless the other plane's copy is kept
    if d < HALF_SPACE then
      ghost[f][k].passed_over := true;
    end;
  end;
end;

-- A copy of m with the window bit in error lands at m + WINDOW. The design keeps it wherever that lies
-- ahead of the window base, since every copy ahead rebases or slides, and discards it only behind the base.
function window_bit_discarded(f: flow_t; m: seq_t): boolean;
begin
  return seq_diff(seq_add(m, WINDOW), base[f]) >= HALF_SPACE;
end;

-- fabric: each plane sends a flow's cells in order, at most SKEW cells ahead of the other plane

function fabric_ready(x: plane_t; f: flow_t): boolean;
begin
  return sent[f][x] < flow_cells(f) & sent[f][x] <= sent[f][1 - x] + SKEW;
end;

ruleset x: plane_t; f: flow_t do

  rule "good copy"
    fabric_ready(x, f)
  ==>
    filter_good(x, f, sent[f][x], cell_seq(f, sent[f][x]), false);
    sent[f][x] := sent[f][x] + 1;
  end;

  -- a lost copy and a copy with a bad CRC look the same to the merge
  rule "lost or bad copy"
    fabric_ready(x, f) & faults < FAULTS
  ==>
    faults := faults + 1;
    sent[f][x] := sent[f][x] + 1;
  end;

  -- A fault may also be a copy with the window bit set in error, but only where the design discards it.
  -- Elsewhere the error is undetectable, and its payload may leave under the wrong number.
  rule "copy with a sequence bit in error"
    fabric_ready(x, f) & SEQUENCE_ERRORS = 1 & faults < FAULTS
    & open[f] & !closing[f]
    & (cell_seq(f, sent[f][x]) / WINDOW) % 2 = 0
    & window_bit_discarded(f, cell_seq(f, sent[f][x]))
  ==>
    faults := faults + 1;
    filter_good(x, f, sent[f][x], seq_add(cell_seq(f, sent[f][x]), WINDOW), true);
    sent[f][x] := sent[f][x] + 1;
  end;

end;

-- release engine

function head_due(d: descriptor_t): boolean;
begin
  return sent[d.flow][0] > d.slot & sent[d.flow][1] > d.slot;
end;

-- Take a jump once the flow's earlier cells have left. It moves E SKEW below the copy behind it, with the
-- numbers from E on as the rebase gap within the hole limit, and leaves E alone if E is already past.
rule "engine jump"
  engine_state = ENGINE_IDLE & queue_count > 0 & queue[0].jump
==>
var
  d: descriptor_t;
  new_expected: seq_t;
begin
  d := queue[0];
  queue_pop();
  new_expected := seq_diff(d.number, SKEW);
  if JUMP_MOVES_E & open[d.flow] then
    if seq_diff(new_expected, expected[d.flow]) < HALF_SPACE then
      if seq_diff(d.number, expected[d.flow]) <= REBASE_HOLES_MAX then
        cover "jump with a rebase gap" true;
        gap[d.flow] := seq_diff(new_expected, expected[d.flow]);
      else
        cover "jump past the hole limit" true;
        gap[d.flow] := 0;
        if !closing[d.flow] then
          egress_jump[d.flow] := true;
          egress_jump_to[d.flow] := new_expected;
        end;
      end;
      expected[d.flow] := new_expected;
      if seq_diff(base[d.flow], new_expected) >= HALF_SPACE then
        base[d.flow] := new_expected;
      end;
    end;
  end;
end;

rule "engine pop"
  engine_state = ENGINE_IDLE & queue_count > 0 & !queue[0].jump & head_due(queue[0])
==>
var
  d: descriptor_t;
  offset: desc_seq_t;
  start: seq_t;
  m: seq_t;
  behind: boolean;
begin
  d := queue[0];
  queue_pop();
  if closing[d.flow] then
    free_slot(d.flow, d.slot);
  else
    assert open[d.flow] "descriptor of a closed flow";
    offset := (d.seq_low + DESC_SPACE - expected[d.flow] % DESC_SPACE) % DESC_SPACE;
    -- commit: move E past the head and clear the positions it passes, before any hole leaves
    engine_state := ENGINE_FILL;
    engine_head := d;
    engine_target := seq_add(expected[d.flow], offset);
    engine_next := seq_diff(expected[d.flow], gap[d.flow]);

    -- clear from the window base where a slide has moved it past E, and never move the base back
    start := base[d.flow];
    if seq_diff(start, expected[d.flow]) >= HALF_SPACE then
      start := expected[d.flow];
    end;
    behind := seq_diff(seq_add(engine_target, 1), start) >= HALF_SPACE;
    if engine_next != engine_target & !behind then
      for i: 0..WINDOW-1 do
        m := seq_add(start, i);
        if seq_diff(m, start) <= seq_diff(engine_target, start) then
          if !CONDITIONAL_CLEAR | !arrived(d.flow, m) then
            toggle(0, d.flow, m);
          else
            cover "passed arrival kept" true;
          end;
        end;
      end;
    end;
    if !behind then
      base[d.flow] := seq_add(engine_target, 1);
    else
      cover "commit behind the window base" true;
    end;
    expected[d.flow] := seq_add(engine_target, 1);
    gap[d.flow] := 0;
  end;
end;

procedure engine_retire();
begin
  engine_state := ENGINE_IDLE;
  undefine engine_head;
  undefine engine_target;
  undefine engine_next;
end;

rule "engine step"
  engine_state = ENGINE_FILL
==>
var
  f: flow_t;
  found: boolean;
begin
  f := engine_head.flow;
  if ENGINE_CHECKS_CLOSING & (closing[f] | !open[f]) then
    free_slot(f, engine_head.slot);
    engine_retire();

  -- release the head itself
  elsif engine_next = engine_target then
    egress(f, engine_target, false, engine_head.slot, slot_plane[f][engine_head.slot]);
    free_slot(f, engine_head.slot);
    for i: late_t do
      if late[i].valid then
        if late[i].flow = f & seq_diff(late[i].seq, expected[f]) >= HALF_SPACE then
          late_drop(i);
        end;
      end;
    end;
    engine_retire();

  -- release an earlier number from the late store or as a hole
  else
    found := false;
    for i: late_t do
      if !found & late[i].valid then
        if late[i].flow = f & late[i].seq = engine_next then
          cover "release from the late store" true;
          egress(f, engine_next, false, late[i].slot, slot_plane[f][late[i].slot]);
          late_drop(i);
          found := true;
        end;
      end;
    end;
    if !found then
      egress(f, engine_next, true, 0, 0);
    end;
    engine_next := seq_add(engine_next, 1);
  end;
end;

-- close command

ruleset f: flow_t do

  rule "close"
    !close_done & open[f] & !closing[f]
  ==>
    close_done := true;
    closing[f] := true;
    close_remaining := queue_count;
    for i: late_t do
      if late[i].valid then
        if late[i].flow = f then
          late_drop(i);
        end;
      end;
    end;
    ghost_clear_flow(f);
  end;

  rule "close complete"
    closing[f] & close_remaining = 0
    & (!CLOSE_WAITS_FOR_HEAD | engine_state = ENGINE_IDLE | engine_head.flow != f)
  ==>
    cover "close complete" true;
    closing[f] := false;
    open[f] := false;
    undefine expected[f];
    undefine base[f];
    gap[f] := 0;
  end;

end;

-- core reset

procedure clear_slice();
begin
  for x: plane_t do
    for f: flow_t do
      for p: pos_t do
        bitmap[x][f][p] := 0;
      end;
    end;
  end;
  for f: flow_t do
    undefine expected[f];
    undefine base[f];
    gap[f] := 0;
    open[f] := false;
    closing[f] := false;
    for k: cell_t do
      slot_busy[f][k] := false;
      undefine slot_plane[f][k];
    end;
    ghost_clear_flow(f);
  end;
  close_remaining := 0;
  for i: queue_index_t do
    undefine queue[i];
  end;
  queue_count := 0;
  for i: late_t do
    late[i].valid := false;
    undefine late[i].flow;
    undefine late[i].seq;
    undefine late[i].slot;
  end;
  engine_state := ENGINE_IDLE;
  undefine engine_head;
  undefine engine_target;
  undefine engine_next;
end;

rule "core reset"
  !reset_done
==>
  reset_done := true;
  clear_slice();
end;

-- start: flow 0 starts two cells before the sequence wraps and skips one number or jumps by 6

procedure start(at: index_t; amount: seq_t);
begin
  clear_slice();
  for f: flow_t do
    for x: plane_t do
      sent[f][x] := 0;
    end;
  end;
  jump_at := at;
  jump := amount;
  faults := 0;
  reset_done := false;
  close_done := false;
end;

startstate "one number skipped"
  start(2, 1);
end;

startstate "jump by 6"
  start(2, 6);
end;

-- properties

invariant "bitmap agrees with the kept cells"
  forall f: flow_t do
    (open[f] & !closing[f] & !(engine_state = ENGINE_FILL & engine_head.flow = f))
    ->
    forall i: pos_t do
      arrived(f, seq_add(base[f], i))
      =
      exists k: cell_t do
        k < flow_cells(f) & ghost[f][k].marked & cell_seq(f, k) = seq_add(base[f], i)
      end
    end
  end;

invariant "quiet slice holds no cell"
  (queue_count = 0 & engine_state = ENGINE_IDLE
   & forall f: flow_t do sent[f][0] = flow_cells(f) & sent[f][1] = flow_cells(f) end)
  ->
  forall f: flow_t do
    forall k: cell_t do
      !slot_busy[f][k] & !(k < flow_cells(f) & ghost[f][k].marked & !ghost[f][k].released)
    end
  end;

liveness "queue drains"
  queue_count = 0 & engine_state = ENGINE_IDLE
  & forall i: late_t do !late[i].valid end;
