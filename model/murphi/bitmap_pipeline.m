-- Bitmap read-modify-write pipeline model

const
  FLOWS: 2;
  WINDOW: 4;
  SEQ_SPACE: 16;
  HALF_SPACE: 8;
  WORD_SPACE: 16;
  SEQ_CHOICES: 6;
  REQUESTS: 5;
  SKEW: 1;
  SLIDE_MAX: 2 * WINDOW - 1;

  -- design switches, all true for the decided design
  FORWARDING: true;
  STALL_ON_WRITE: true;
  ADVANCE_THROUGH_PIPE: true;

type
  flow_t: 0..FLOWS-1;
  plane_t: 0..1;
  seq_t: 0..SEQ_SPACE-1;
  pos_t: 0..WINDOW-1;
  word_t: 0..WORD_SPACE-1;
  choice_t: 0..SEQ_CHOICES-1;
  request_count_t: 0..REQUESTS;

  kind_t: enum { COPY, ADVANCE };

  decision_t: enum {
    KEEP, KEEP_LATE, DUPLICATE, OPEN, REBASE, SLIDE, REBASE_WAITING, DISCARD, MOVE
  };

  request_t: record
    kind: kind_t;
    plane: plane_t;
    flow: flow_t;
    seq: seq_t;
  end;

  result_t: record
    decision: decision_t;
    word: array[plane_t] of word_t;
    write: array[plane_t] of boolean;
    open: boolean;
    expected: seq_t;
    base: seq_t;
  end;

  read_stage_t: record
    valid: boolean;
    request: request_t;
    data: array[plane_t] of word_t;
    reference: result_t;
    before: array[plane_t] of word_t;
  end;

  write_stage_t: record
    valid: boolean;
    request: request_t;
    result: result_t;
    reference: result_t;
    before: array[plane_t] of word_t;
  end;

var
  -- bitmap macros and the flow state flops
  sram: array[plane_t] of array[flow_t] of word_t;
  open: array[flow_t] of boolean;
  expected: array[flow_t] of seq_t;
  base: array[flow_t] of seq_t;

  -- pipeline
  decide_stage: read_stage_t;
  write_stage: write_stage_t;
  issued: request_count_t;

  -- serial reference, applied in issue order
  reference_word: array[plane_t] of array[flow_t] of word_t;
  reference_open: array[flow_t] of boolean;
  reference_expected: array[flow_t] of seq_t;
  reference_base: array[flow_t] of seq_t;

-- sequence and bit helpers

function seq_add(a: seq_t; b: 0..SEQ_SPACE): seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function get_bit(w: word_t; p: pos_t): 0..1;
begin
  return (w >> p) & 1;
end;

function flip_bit(w: word_t; p: pos_t): word_t;
begin
  return w ^ (1 << p);
end;

function one_bit_apart(a: word_t; b: word_t): boolean;
var
  ones: 0..WINDOW;
begin
  ones := 0;
  for p: pos_t do
    ones := ones + get_bit(a ^ b, p);
  end;
  return ones = 1;
end;

function arrived(a: word_t; b: word_t; m: seq_t): boolean;
var
  p: pos_t;
begin
  p := m % WINDOW;
  return (get_bit(a, p) ^ get_bit(b, p)) != (m / WINDOW) % 2;
end;

-- merge decision on two words, the same for the pipeline and the reference

function window_arrival(a: word_t; b: word_t; w: seq_t; first: 0..SEQ_SPACE; last: 0..SEQ_SPACE): boolean;
begin
  for i: pos_t do
    if i >= first & i <= last & arrived(a, b, seq_add(w, i)) then
      return true;
    end;
  end;
  return false;
end;

function fresh_word(w: seq_t): word_t;
var
  word: word_t;
  m: seq_t;
begin
  word := 0;
  for i: pos_t do
    m := seq_add(w, i);
    if (m / WINDOW) % 2 = 1 then
      word := flip_bit(word, m % WINDOW);
    end;
  end;
  return word;
end;

procedure decide(var r: result_t; q: request_t; a: word_t; b: word_t; is_open: boolean; e: seq_t; w: seq_t);
var
  d: seq_t;
  m: seq_t;
  start: seq_t;
  after: seq_t;
begin
  r.word[0] := a;
  r.word[1] := b;
  r.write[0] := false;
  r.write[1] := false;
  r.open := is_open;
  r.expected := e;
  r.base := w;

  switch q.kind
  case COPY:
    d := seq_diff(q.seq, w);
    if !is_open then
      r.decision := OPEN;
      r.open := true;
      r.expected := q.seq;
      r.base := q.seq;
    elsif d < WINDOW then
      if arrived(a, b, q.seq) then
        r.decision := DUPLICATE;
      else
        r.decision := window_arrival(a, b, w, d + 1, WINDOW - 1) ? KEEP_LATE : KEEP;
      end;
    elsif d < HALF_SPACE & !window_arrival(a, b, w, 0, WINDOW - 1) then
      cover "rebase" true;
      r.decision := REBASE;
      r.expected := seq_diff(q.seq, SKEW);
      r.base := seq_diff(q.seq, SKEW);
    elsif d <= SLIDE_MAX & window_arrival(a, b, w, d - WINDOW, WINDOW - 1) then
      cover "slide" true;
      r.decision := SLIDE;
      r.base := seq_diff(q.seq, WINDOW - 1);
    elsif d < HALF_SPACE then
      cover "rebase over waiting cells" true;
      r.decision := REBASE_WAITING;
      r.base := seq_diff(q.seq, SKEW);
    else
      r.decision := DISCARD;
    end;

    -- open and both rebases rewrite both words from the new base
    if r.decision = OPEN | r.decision = REBASE | r.decision = REBASE_WAITING then
      r.word[0] := fresh_word(r.base);
      r.word[1] := 0;
      r.write[0] := true;
      r.write[1] := true;
    end;

    -- a slide clears the passed numbers that have not arrived in plane A
    if r.decision = SLIDE then
      for i: pos_t do
        m := seq_add(w, i);
        if i <= d - WINDOW & !arrived(a, b, m) then
          r.word[0] := flip_bit(r.word[0], m % WINDOW);
        end;
      end;
      r.write[0] := true;
    end;

    -- toggle s in the copy's own plane
    if r.decision != DUPLICATE & r.decision != DISCARD then
      r.word[q.plane] := flip_bit(r.word[q.plane], q.seq % WINDOW);
      r.write[q.plane] := true;
    end;

  -- advance past head s: clear from the later of E and the base, which never moves back
  case ADVANCE:
    r.decision := MOVE;
    after := seq_add(q.seq, 1);
    start := w;
    if seq_diff(w, e) >= HALF_SPACE then
      start := e;
    end;
    if seq_diff(after, start) < HALF_SPACE then
      for i: pos_t do
        m := seq_add(start, i);
        if seq_diff(m, start) <= seq_diff(q.seq, start) & !arrived(a, b, m) then
          r.word[0] := flip_bit(r.word[0], m % WINDOW);
        end;
      end;
      r.write[0] := true;
      r.base := after;
    else
      cover "advance behind the window base" true;
    end;
    r.expected := after;

  else
    error "unexpected request kind";
  end;
end;

-- one clock cycle: write, decide, read and issue

procedure write_cycle();
var
  f: flow_t;
begin
  if write_stage.valid then
    f := write_stage.request.flow;
    for x: plane_t do
      if write_stage.result.write[x] then
        assert write_stage.result.word[x] = write_stage.reference.word[x] "written word differs from the serial order";
        if write_stage.result.decision = KEEP | write_stage.result.decision = KEEP_LATE then
          assert one_bit_apart(write_stage.result.word[x], write_stage.before[x]) "written word is not one toggle from the latest pending word";
        end;
        sram[x][f] := write_stage.result.word[x];
      end;
    end;
  end;
end;

function stage_writes(): boolean;
begin
  return write_stage.valid & (write_stage.result.write[0] | write_stage.result.write[1]);
end;

procedure cycle(issue: boolean; q: request_t);
var
  a: word_t;
  b: word_t;
  f: flow_t;
  r: result_t;
  next_decide: read_stage_t;
  next_write: write_stage_t;
  s: result_t;
begin
  -- issue and read: take the reference result at the arbiter
  undefine next_decide;
  next_decide.valid := false;
  if issue then
    if stage_writes() then
      assert !STALL_ON_WRITE "arbiter issued into a write cycle";
      error "read and write of one macro in the same cycle";
    end;
    next_decide.valid := true;
    next_decide.request := q;
    next_decide.data[0] := sram[0][q.flow];
    next_decide.data[1] := sram[1][q.flow];
    next_decide.before[0] := reference_word[0][q.flow];
    next_decide.before[1] := reference_word[1][q.flow];
    decide(s, q, reference_word[0][q.flow], reference_word[1][q.flow],
           reference_open[q.flow], reference_expected[q.flow], reference_base[q.flow]);
    next_decide.reference := s;
    for x: plane_t do
      reference_word[x][q.flow] := s.word[x];
    end;
    reference_open[q.flow] := s.open;
    reference_expected[q.flow] := s.expected;
    reference_base[q.flow] := s.base;
    issued := issued + 1;
    if !ADVANCE_THROUGH_PIPE & q.kind = ADVANCE then
      expected[q.flow] := s.expected;
      base[q.flow] := s.base;
    end;
  end;

  -- decide with the pending word of the same plane and flow
  undefine next_write;
  next_write.valid := false;
  if decide_stage.valid then
    f := decide_stage.request.flow;
    a := decide_stage.data[0];
    b := decide_stage.data[1];
    if FORWARDING & write_stage.valid then
      if write_stage.request.flow = f then
        if write_stage.result.write[0] then
          a := write_stage.result.word[0];
        end;
        if write_stage.result.write[1] then
          b := write_stage.result.word[1];
        end;
      end;
    end;
    decide(r, decide_stage.request, a, b, open[f], expected[f], base[f]);
    assert r.decision = decide_stage.reference.decision "decision differs from the serial order";
    if ADVANCE_THROUGH_PIPE | decide_stage.request.kind != ADVANCE then
      open[f] := r.open;
      expected[f] := r.expected;
      base[f] := r.base;
    end;
    next_write.valid := true;
    next_write.request := decide_stage.request;
    next_write.result := r;
    next_write.reference := decide_stage.reference;
    next_write.before := decide_stage.before;
  end;

  write_cycle();
  decide_stage := next_decide;
  write_stage := next_write;
end;

-- arbiter: one request a cycle, any source

ruleset f: flow_t; x: plane_t; c: choice_t do
  rule "issue copy"
    issued < REQUESTS & (!STALL_ON_WRITE | !stage_writes())
  ==>
  var
    q: request_t;
  begin
    q.kind := COPY;
    q.plane := x;
    q.flow := f;
    q.seq := c;
    cycle(true, q);
  end;
end;

-- advance for a head with numbers to walk; a head at E writes E directly and is not modelled
ruleset f: flow_t; c: choice_t do
  rule "issue advance"
    issued < REQUESTS & (!STALL_ON_WRITE | !stage_writes())
    & reference_open[f] & seq_diff(c, reference_expected[f]) > 0 & seq_diff(c, reference_expected[f]) < 2 * WINDOW
  ==>
  var
    q: request_t;
  begin
    q.kind := ADVANCE;
    q.plane := 0;
    q.flow := f;
    q.seq := c;
    cycle(true, q);
  end;
end;

rule "idle cycle"
  decide_stage.valid | write_stage.valid
==>
var
  q: request_t;
begin
  undefine q;
  cycle(false, q);
end;

-- start: flow 0 open at 0 with an empty window, flow 1 closed after the clear

startstate
  for x: plane_t do
    for f: flow_t do
      sram[x][f] := 0;
      reference_word[x][f] := 0;
    end;
  end;
  open[0] := true;
  expected[0] := 0;
  base[0] := 0;
  reference_open[0] := true;
  reference_expected[0] := 0;
  reference_base[0] := 0;
  open[1] := false;
  expected[1] := 0;
  base[1] := 0;
  reference_open[1] := false;
  reference_expected[1] := 0;
  reference_base[1] := 0;
  undefine decide_stage;
  decide_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  issued := 0;
end;

-- properties

invariant "drained pipeline matches the serial order"
  (!decide_stage.valid & !write_stage.valid)
  ->
  forall f: flow_t do
    sram[0][f] = reference_word[0][f] & sram[1][f] = reference_word[1][f]
    & open[f] = reference_open[f]
    & (open[f] -> expected[f] = reference_expected[f] & base[f] = reference_base[f])
  end;
