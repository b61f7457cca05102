-- Bitmap read-modify-write pipeline model

const
  FLOWS: 2;
  WINDOW: 4;
  SEQ_SPACE: 16;
  HALF_SPACE: 8;
  WORD_SPACE: 16;
  SEQ_CHOICES: 6;
  REQUESTS: 6;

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

  kind_t: enum { COPY, HOLE, ADVANCE };

  decision_t: enum {
    KEEP, KEEP_LATE, DUPLICATE, OPEN, REBASE, DISCARD,
    HOLE_TOGGLE, HOLE_SKIP, MOVE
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

  -- pipeline
  decide_stage: read_stage_t;
  write_stage: write_stage_t;
  issued: request_count_t;

  -- serial reference, applied in issue order
  reference_word: array[plane_t] of array[flow_t] of word_t;
  reference_open: array[flow_t] of boolean;
  reference_expected: array[flow_t] of seq_t;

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

procedure decide(var r: result_t; q: request_t; a: word_t; b: word_t; is_open: boolean; e: seq_t);
var
  d: seq_t;
  later: boolean;
  m: seq_t;
begin
  r.word[0] := a;
  r.word[1] := b;
  r.write[0] := false;
  r.write[1] := false;
  r.open := is_open;
  r.expected := e;

  switch q.kind
  case COPY:
    if !is_open then
      r.decision := OPEN;
    else
      d := seq_diff(q.seq, e);
      if d < WINDOW then
        if arrived(a, b, q.seq) then
          r.decision := DUPLICATE;
        else
          later := false;
          for i: pos_t do
            if i > d & arrived(a, b, seq_add(e, i)) then
              later := true;
            end;
          end;
          r.decision := later ? KEEP_LATE : KEEP;
          r.word[q.plane] := flip_bit(r.word[q.plane], q.seq % WINDOW);
          r.write[q.plane] := true;
        end;
      else
        r.decision := DISCARD;
        if d < HALF_SPACE then
          r.decision := REBASE;
          for i: pos_t do
            if arrived(a, b, seq_add(e, i)) then
              r.decision := DISCARD;
            end;
          end;
        end;
      end;
    end;

    -- open and rebase rewrite both words, then toggle s
    if r.decision = OPEN | r.decision = REBASE then
      r.word[0] := 0;
      r.word[1] := 0;
      for i: pos_t do
        m := seq_add(q.seq, i);
        if (m / WINDOW) % 2 = 1 then
          r.word[0] := flip_bit(r.word[0], m % WINDOW);
        end;
      end;
      r.word[q.plane] := flip_bit(r.word[q.plane], q.seq % WINDOW);
      r.write[0] := true;
      r.write[1] := true;
      r.open := true;
      r.expected := q.seq;
    end;

  case HOLE:
    if is_open & seq_diff(q.seq, e) < WINDOW & !arrived(a, b, q.seq) then
      r.decision := HOLE_TOGGLE;
      r.word[0] := flip_bit(a, q.seq % WINDOW);
      r.write[0] := true;
    else
      r.decision := HOLE_SKIP;
    end;

  case ADVANCE:
    r.decision := MOVE;
    r.expected := seq_add(e, 1);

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
        if write_stage.result.decision != OPEN & write_stage.result.decision != REBASE then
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
           reference_open[q.flow], reference_expected[q.flow]);
    next_decide.reference := s;
    for x: plane_t do
      reference_word[x][q.flow] := s.word[x];
    end;
    reference_open[q.flow] := s.open;
    reference_expected[q.flow] := s.expected;
    issued := issued + 1;
    if !ADVANCE_THROUGH_PIPE & q.kind = ADVANCE then
      expected[q.flow] := seq_add(expected[q.flow], 1);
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
    decide(r, decide_stage.request, a, b, open[f], expected[f]);
    assert r.decision = decide_stage.reference.decision "decision differs from the serial order";
    if ADVANCE_THROUGH_PIPE | decide_stage.request.kind != ADVANCE then
      open[f] := r.open;
      expected[f] := r.expected;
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

ruleset f: flow_t; c: choice_t do
  rule "issue hole toggle"
    issued < REQUESTS & (!STALL_ON_WRITE | !stage_writes()) & c < WINDOW
  ==>
  var
    q: request_t;
  begin
    q.kind := HOLE;
    q.plane := 0;
    q.flow := f;
    q.seq := c;
    cycle(true, q);
  end;
end;

ruleset f: flow_t do
  rule "issue advance"
    issued < REQUESTS & (!STALL_ON_WRITE | !stage_writes()) & reference_open[f]
  ==>
  var
    q: request_t;
  begin
    q.kind := ADVANCE;
    q.plane := 0;
    q.flow := f;
    q.seq := 0;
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
  reference_open[0] := true;
  reference_expected[0] := 0;
  open[1] := false;
  expected[1] := 0;
  reference_open[1] := false;
  reference_expected[1] := 0;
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
    & (open[f] -> expected[f] = reference_expected[f])
  end;
