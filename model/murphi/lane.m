-- Accumulate lane pipeline

-- BAD selects a known-bad variant: 0 is the design, 1 ages the history only
-- on accesses, 2 drops the oldest history entry, 3 bypasses on a word match
-- without the half.
const
  BAD: 0;
  WORDS: 2;
  MODULUS: 2;

type
  word_t: 0..WORDS-1;
  half_t: 0..1;
  value_t: 0..MODULUS-1;
  contrib_t: 1..MODULUS-1;
  count_t: 0..WORDS;
  phase_t: enum { CLEARING, ACCUMULATE, FLUSHING, DRAINING };
  row_t: array [half_t] of value_t;

  access_t: record
    valid: boolean;
    word: word_t;
    half: half_t;
    contrib: contrib_t;
  end;

  read_t: record
    valid: boolean;
    word: word_t;
    half: half_t;
    contrib: contrib_t;
    data: row_t;
    hit1: boolean;
    hit2: boolean;
    hit3: boolean;
  end;

  -- write enables the SRAM write, valid qualifies the entry as a bypass source
  sum_t: record
    write: boolean;
    valid: boolean;
    word: word_t;
    half: half_t;
    sum: value_t;
  end;

var
  phase: phase_t;
  position: count_t;
  zero_pending: boolean;
  zero_word: word_t;
  mem: array [word_t] of row_t;
  macro_out: row_t;
  e0: access_t;
  e1: access_t;
  e2: read_t;
  e3: sum_t;
  copy1: sum_t;
  copy2: sum_t;
  expected: array [word_t] of row_t;

-- Clear an access stage
procedure ClearAccess(var a: access_t);
begin
  a.valid := false;
  undefine a.word;
  undefine a.half;
  undefine a.contrib;
end;

procedure ClearRead(var r: read_t);
begin
  r.valid := false;
  undefine r.word;
  undefine r.half;
  undefine r.contrib;
  undefine r.data;
  r.hit1 := false;
  r.hit2 := false;
  r.hit3 := false;
end;

procedure ClearSum(var s: sum_t);
begin
  s.write := false;
  s.valid := false;
  undefine s.word;
  undefine s.half;
  undefine s.sum;
end;

-- Match a read against a history entry
function Matches(a: access_t; s: sum_t): boolean;
begin
  if !s.valid then
    return false;
  end;
  if BAD = 3 then
    return a.word = s.word;
  end;
  return a.word = s.word & a.half = s.half;
end;

function ReadMatches(a: access_t; r: read_t): boolean;
begin
  if !r.valid then
    return false;
  end;
  if BAD = 3 then
    return a.word = r.word;
  end;
  return a.word = r.word & a.half = r.half;
end;

-- Sum of younger contributions to one accumulator still in flight
function Younger(w: word_t; h: half_t): value_t;
var total: value_t;
begin
  total := 0;
  if e0.valid & e0.word = w & e0.half = h then
    total := (total + e0.contrib) % MODULUS;
  end;
  if e1.valid & e1.word = w & e1.half = h then
    total := (total + e1.contrib) % MODULUS;
  end;
  return total;
end;

function PipelineEmpty(): boolean;
begin
  return !e0.valid & !e1.valid & !e2.valid & !e3.write;
end;

-- Advance every register by one core_clk edge
procedure Clock(issue: boolean; w: word_t; h: half_t; d: contrib_t; finish: boolean);
var
  old_e3: sum_t;
  old_copy1: sum_t;
  next_e2: read_t;
  next_e3: sum_t;
  base: value_t;
  target: value_t;
  accepting: boolean;
  drain_row: word_t;
  captured: row_t;
begin
  old_e3 := e3;
  old_copy1 := copy1;

  -- decide whether the lane port is free at this edge
  accepting := phase = ACCUMULATE
               | (phase = CLEARING & position = WORDS - 1)
               | (phase = DRAINING & position = WORDS);
  assert !issue | accepting "access offered while the sweep owns the bank";

  -- flush ends once no write is pending
  if phase = FLUSHING & PipelineEmpty() then
    phase := DRAINING;
    position := 0;
  end;

  -- SRAM read sampled at this edge sees the word before this edge's write
  if e1.valid then
    captured := macro_out;
  end;
  if e0.valid then
    macro_out := mem[e0.word];
  else
    undefine macro_out;
  end;

  -- sweep read of the drain, checked as it leaves the macro
  if phase = DRAINING & position < WORDS then
    drain_row := position;
    for k: half_t do
      assert mem[drain_row][k] = expected[drain_row][k] "drained value differs from the sum";
    end;
    for k: half_t do
      expected[drain_row][k] := 0;
    end;
  end;

  -- SRAM write of the sum register, masked to its half
  if e3.write then
    mem[e3.word][e3.half] := e3.sum;
  end;

  -- sweep and clear write full words of zero
  if zero_pending then
    for k: half_t do
      mem[zero_word][k] := 0;
    end;
    zero_pending := false;
    undefine zero_word;
  end;
  if phase = CLEARING then
    for k: half_t do
      mem[position][k] := 0;
    end;
  end;

  -- E3: bypass select and add, youngest match first
  ClearSum(next_e3);
  if e2.valid then
    if e2.hit1 then
      base := e3.sum;
    elsif e2.hit2 then
      base := copy1.sum;
    elsif e2.hit3 then
      base := copy2.sum;
    else
      base := e2.data[e2.half];
    end;
    next_e3.write := true;
    next_e3.valid := true;
    next_e3.word := e2.word;
    next_e3.half := e2.half;
    next_e3.sum := (base + e2.contrib) % MODULUS;
    target := (expected[e2.word][e2.half] + MODULUS - Younger(e2.word, e2.half)) % MODULUS;
    assert next_e3.sum = target "accumulator is not the sum of its contributions";
  end;

  -- E2: register read data and match flags
  ClearRead(next_e2);
  if e1.valid then
    next_e2.valid := true;
    next_e2.word := e1.word;
    next_e2.half := e1.half;
    next_e2.contrib := e1.contrib;
    next_e2.data := captured;
    if BAD = 1 & !e2.valid then
      next_e2.hit1 := Matches(e1, e3);
      next_e2.hit2 := Matches(e1, copy1);
      next_e2.hit3 := Matches(e1, copy2);
    else
      next_e2.hit1 := ReadMatches(e1, e2);
      next_e2.hit2 := Matches(e1, e3);
      next_e2.hit3 := Matches(e1, copy1);
    end;
    if BAD = 2 then
      next_e2.hit3 := false;
    end;
  end;

  -- history moves every cycle, or only on accesses in variant 1
  if BAD = 1 then
    if e2.valid then
      copy2 := old_copy1;
      copy1 := old_e3;
      copy1.write := false;
      e3 := next_e3;
    else
      e3.write := false;
    end;
  else
    copy2 := old_copy1;
    copy1 := old_e3;
    copy1.write := false;
    e3 := next_e3;
  end;
  if BAD = 2 then
    ClearSum(copy2);
  end;

  e2 := next_e2;

  -- E1 and E0
  e1 := e0;
  ClearAccess(e0);
  if issue then
    e0.valid := true;
    e0.word := w;
    e0.half := h;
    e0.contrib := d;
    expected[w][h] := (expected[w][h] + d) % MODULUS;
  end;

  -- frame sequence
  switch phase
  case CLEARING:
    if position = WORDS - 1 then
      phase := ACCUMULATE;
      position := 0;
    else
      position := position + 1;
    end;
  case ACCUMULATE:
    if finish then
      phase := FLUSHING;
    end;
  case FLUSHING:
  case DRAINING:
    if position < WORDS then
      zero_pending := true;
      zero_word := position;
      position := position + 1;
    else
      for x: word_t do
        for k: half_t do
          assert mem[x][k] = 0 "word not zero after the drain";
        end;
      end;
      phase := ACCUMULATE;
      position := 0;
    end;
  end;
end;

-- Reset all control state, datapath keeps its contents
procedure Reset();
begin
  phase := CLEARING;
  position := 0;
  zero_pending := false;
  undefine zero_word;
  e0.valid := false;
  e1.valid := false;
  e2.valid := false;
  e2.hit1 := false;
  e2.hit2 := false;
  e2.hit3 := false;
  e3.write := false;
  e3.valid := false;
  copy1.write := false;
  copy1.valid := false;
  copy2.write := false;
  copy2.valid := false;
  for x: word_t do
    for k: half_t do
      expected[x][k] := 0;
    end;
  end;
end;

rule "core reset"
  true
==>
  Reset();
end;

startstate "power up"
  undefine mem;
  undefine macro_out;
  ClearAccess(e0);
  ClearAccess(e1);
  ClearRead(e2);
  ClearSum(e3);
  ClearSum(copy1);
  ClearSum(copy2);
  undefine expected;
  Reset();
end;

rule "idle cycle"
  true
==>
  Clock(false, 0, 0, 1, false);
end;

ruleset w: word_t; h: half_t; d: contrib_t do
  rule "access"
    phase = ACCUMULATE | (phase = CLEARING & position = WORDS - 1) | (phase = DRAINING & position = WORDS)
  ==>
    Clock(true, w, h, d, false);
  end;
end;

rule "last transfer of the frame"
  phase = ACCUMULATE
==>
  Clock(false, 0, 0, 1, true);
end;

-- Once the pipeline is empty the banks hold every contribution
invariant "accumulators hold their sums"
  (phase = ACCUMULATE | phase = FLUSHING) & PipelineEmpty()
  ->
  forall x: word_t do forall k: half_t do mem[x][k] = expected[x][k] end end;

liveness "a frame can always reach its drain"
  phase = DRAINING;
