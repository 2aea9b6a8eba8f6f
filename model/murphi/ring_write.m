const
  LANES: 4;
  DEPTH: 4 + 4 / LANES;       -- input, broadcast, subtract stages, W last
  SPACING: 4 / LANES;         -- edges between accepted beats
  ROW_IDS: 8;                 -- at most seven rows are in flight
  BOUND: 7;                   -- edges from acceptance to the macros
  SLACK_CAP: DEPTH + 1;       -- the most a row in the input stage can still need

type
  row_t: 0..ROW_IDS-1;
  half_t: 0..1;
  stage_t: 0..DEPTH-1;
  slack_t: 0..BOUND;

  entry_t: record
    valid: boolean;
    row: row_t;
    data: row_t;
    slack: slack_t;
  end;

  request_t: record
    valid: boolean;
    half: half_t;
  end;

var
  lane: array[stage_t] of entry_t;        -- lane[DEPTH-1] is W
  deferred: entry_t;
  read1: request_t;
  read2: request_t;
  conflict_q: boolean;
  ring_full_q: boolean;
  queue_full_q: boolean;
  spacing_left: 0..SPACING-1;
  next_row: row_t;
  in_flight: array[row_t] of boolean;

-- HELPERS

function half(row: row_t): half_t;
begin
  return row % 2;
end;

procedure empty(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.row;
  undefine entry.data;
  undefine entry.slack;
end;

procedure empty_request(var request: request_t);
begin
  request.valid := false;
  undefine request.half;
end;

-- Every in-flight row loses one edge of slack and gains one for a conflict
-- or stalled cycle. A row that runs out before it is written breaks the bound.
-- Slack is capped at the most that the row's position can still need (the
-- stages ahead of it plus one deferral), which keeps equal futures in one state.
procedure age(var entry: entry_t; credit: 0..2);
var
  slack: -1..SLACK_CAP + 2;
begin
  if entry.valid then
    slack := entry.slack - 1 + credit;
    assert slack >= 0 "latency bound exceeded";
    if slack > SLACK_CAP then
      slack := SLACK_CAP;
    end;
    entry.slack := slack;
  end;
end;

procedure cap(var entry: entry_t; most: 0..SLACK_CAP);
begin
  if entry.valid & entry.slack > most then
    entry.slack := most;
  end;
end;

procedure write_macro(entry: entry_t);
begin
  assert in_flight[entry.row] "row written twice";
  assert entry.data = entry.row "row written with wrong data";
  in_flight[entry.row] := false;
end;

function holders(row: row_t): 0..DEPTH+1;
var
  count: 0..DEPTH+1;
begin
  count := 0;
  if deferred.valid & deferred.row = row then
    count := count + 1;
  end;
  for s: stage_t do
    if lane[s].valid & lane[s].row = row then
      count := count + 1;
    end;
  end;
  return count;
end;

-- START

startstate "reset"
begin
  for s: stage_t do
    empty(lane[s]);
  end;
  empty(deferred);
  empty_request(read1);
  empty_request(read2);
  conflict_q := false;
  ring_full_q := false;
  queue_full_q := false;
  spacing_left := 0;
  next_row := 0;
  for r: row_t do
    in_flight[r] := false;
  end;
end;

-- CLOCK EDGE

-- accept: a beat is accepted at this edge.
-- read: 0 for no request, 1 + half for a request entering read register 1.
-- ring_full, queue_full: the next values of the other stall terms. The
-- queue-full term can stay up until D is empty, since the queue head may be
-- waiting for the row that D holds.
ruleset accept: boolean; read: 0..2; ring_full: boolean; queue_full: boolean do
rule "edge"
  (!accept | (!(conflict_q | ring_full_q | queue_full_q) & spacing_left = 0))
  & (queue_full | !queue_full_q | !deferred.valid)
==>
var
  stall: boolean;
  write: entry_t;
  drain: boolean;
  write_goes: boolean;
  write_direct: boolean;
  write_deferred: boolean;
  rule4: boolean;
  conflict_cycle: boolean;
  credit: 0..2;
  next_write: entry_t;
  next_deferred: entry_t;
  conflict_next: boolean;
begin
  stall := conflict_q | ring_full_q | queue_full_q;
  write := lane[DEPTH - 1];

  -- Write rules
  drain := deferred.valid & !(read2.valid & read2.half = half(deferred.row));
  write_goes := write.valid & !stall;
  write_direct := write_goes
                  & !(read2.valid & read2.half = half(write.row))
                  & !(drain & half(deferred.row) = half(write.row));
  write_deferred := write_goes & !write_direct & (!deferred.valid | drain);
  assert !(write_goes & !write_direct & !write_deferred) "row in W blocked without a stall";

  -- Registered conflict term
  rule4 := write.valid & deferred.valid & read2.valid
           & half(write.row) = read2.half & half(deferred.row) = read2.half;
  assert conflict_q = rule4 "conflict term not exact";

  -- Bound credit
  conflict_cycle := deferred.valid & read2.valid & half(deferred.row) = read2.half;
  credit := 0;
  if conflict_cycle then
    credit := credit + 1;
  end;
  if stall then
    credit := credit + 1;
  end;
  for s: stage_t do
    age(lane[s], credit);
  end;
  age(deferred, credit);

  -- Macro writes
  if drain then
    write_macro(deferred);
  end;
  if write_direct then
    write_macro(lane[DEPTH - 1]);
  end;

  -- Deferred register
  next_deferred := deferred;
  if write_deferred then
    next_deferred := lane[DEPTH - 1];
  elsif drain then
    empty(next_deferred);
  end;

  -- Conflict term for the next edge, from read register 1
  if stall then
    next_write := lane[DEPTH - 1];
  else
    next_write := lane[DEPTH - 2];
  end;
  conflict_next := read1.valid & next_write.valid & next_deferred.valid
                   & half(next_write.row) = read1.half
                   & half(next_deferred.row) = read1.half;

  -- Lanes
  if !stall then
    for s := DEPTH - 1 to 1 by -1 do
      lane[s] := lane[s - 1];
    end;
    empty(lane[0]);
  end;
  if accept then
    assert !in_flight[next_row] "row number reused while in flight";
    lane[0].valid := true;
    lane[0].row := next_row;
    lane[0].data := next_row;
    lane[0].slack := BOUND;
    cap(lane[0], SLACK_CAP);
    in_flight[next_row] := true;
    next_row := (next_row + 1) % ROW_IDS;
    spacing_left := SPACING - 1;
  elsif spacing_left > 0 & !stall then
    spacing_left := spacing_left - 1;
  end;

  deferred := next_deferred;

  -- Slack caps
  for s: stage_t do
    cap(lane[s], DEPTH + 1 - s);
  end;
  cap(deferred, 1);

  -- Read registers
  read2 := read1;
  if read = 0 then
    empty_request(read1);
  else
    read1.valid := true;
    read1.half := read - 1;
  end;

  conflict_q := conflict_next;
  ring_full_q := ring_full;
  queue_full_q := queue_full;
end;
end;

-- PROPERTIES

invariant "each row in flight is held once"
  forall r: row_t do in_flight[r] -> holders(r) = 1 end;

invariant "each held row is in flight"
  (!deferred.valid | in_flight[deferred.row])
  & forall s: stage_t do !lane[s].valid | in_flight[lane[s].row] end;

liveness "the pipeline drains and the stall clears"
  !deferred.valid & !queue_full_q & forall s: stage_t do !lane[s].valid end;
