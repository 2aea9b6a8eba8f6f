const
  TAGS: 3;
  ROWS: 5;
  MOST_ROWS: 2;                        -- stands for four rows
  FROZEN: 1;                           -- primitives a stall can hold with rows unwritten
  COUNT_MAX: 5;                        -- stands for 255
  READY_LEVEL: COUNT_MAX - 3;          -- stands for 252
  WARPS: COUNT_MAX;                    -- live warps over all tags, more than one count can take
  LEVEL_LOW: MOST_ROWS;
  LEVEL_HIGH: ROWS - FROZEN * MOST_ROWS;

type
  tag_t: 0..TAGS-1;
  row_t: 0..ROWS-1;
  rows_t: 1..MOST_ROWS;
  level_t: 0..ROWS;
  count_t: 0..COUNT_MAX;
  status_t: enum { FREE, ALLOCATED, ISSUED, DROPPED };

  -- A tag that is not issued holds a count of one, as the register of the
  -- count minus one holds zero from reset and retirement to issue.
  tag_entry_t: record
    status: status_t;
    count: count_t;
    rows: rows_t;                      -- all but FREE
    base: row_t;
    written: 0..MOST_ROWS;
    generation: boolean;
  end;

  -- The launch side's view of one issued primitive
  side_t: record
    active: boolean;
    warps: 0..COUNT_MAX;               -- live warps
    final_sent: boolean;
  end;

  port_t: record
    valid: boolean;
    tag: tag_t;
    stray: boolean;
  end;

  -- A launch or release whose count was read, applied at the coming edge
  apply_t: record
    valid: boolean;
    tag: tag_t;
    stray: boolean;
    count: count_t;
    open: boolean;
  end;

  owner_t: record
    valid: boolean;
    tag: tag_t;
  end;

  row_data_t: record
    valid: boolean;
    tag: tag_t;
    generation: boolean;
  end;

  read_t: record
    valid: boolean;
    row: row_t;
    tag: tag_t;
    generation: boolean;
  end;

  launch_choice_t: 0..TAGS;            -- 0 none, t + 1 a launch on tag t
  release_choice_t: 0..2 * TAGS;       -- 0 none, t + 1 a warp's release with its read,
                                       -- TAGS + t + 1 the final release
  lane_choice_t: 0..MOST_ROWS + 1;     -- 0 none, 1 a row write, r + 1 an acceptance of r rows
  queue_choice_t: 0..2;                -- 0 none, 1 issue, 2 drop

var
  tags: array[tag_t] of tag_entry_t;
  side: array[tag_t] of side_t;
  owner: array[row_t] of owner_t;
  data: array[row_t] of row_data_t;
  launch_q: port_t;                    -- transferred, count read in this cycle
  release_q: port_t;
  launch_apply: apply_t;
  release_apply: apply_t;
  read1: read_t;
  read2: read_t;
  launch_ready_q: boolean;
  head_ok_q: boolean;
  ring_full_q: boolean;
  head_tag: tag_t;
  tail_tag: tag_t;
  issue_tag: tag_t;
  tail_row: row_t;
  free_rows: 0..ROWS;
  free_tags: 0..TAGS;
  generation: boolean;
  assert_level: level_t;
  release_level: level_t;
  writing: boolean;                    -- a primitive has rows to write

  -- Guards, kept as functions of the state above so that rules test one bit
  can_launch: array[tag_t] of boolean;
  can_release: array[tag_t] of boolean;
  can_final: array[tag_t] of boolean;
  can_stray_launch: array[tag_t] of boolean;
  can_stray_release: array[tag_t] of boolean;
  can_write: boolean;
  can_alloc: boolean;
  can_issue: boolean;

-- HELPERS

function retirable(entry: tag_entry_t): boolean;
begin
  return entry.status = DROPPED | (entry.status = ISSUED & entry.count = 0);
end;

function near_full(entry: tag_entry_t): boolean;
begin
  return entry.count >= READY_LEVEL;
end;

function complete(entry: tag_entry_t): boolean;
begin
  return entry.status = ALLOCATED & entry.written = entry.rows;
end;

function pending(): 0..TAGS;
var
  count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if tags[t].status = ALLOCATED & tags[t].written < tags[t].rows then
      count := count + 1;
    end;
  end;
  return count;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

procedure empty_port(var port: port_t);
begin
  port.valid := false;
  undefine port.tag;
  undefine port.stray;
end;

procedure empty_apply(var stage: apply_t);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.stray;
  undefine stage.count;
  undefine stage.open;
end;

-- The count read takes in every write of the edge, so it stores the tag's
-- count and whether it is open as they are after the edge.
procedure read_count(var stage: apply_t; port: port_t);
begin
  if port.valid then
    stage.valid := true;
    stage.tag := port.tag;
    stage.stray := port.stray;
    stage.count := tags[port.tag].count;
    stage.open := tags[port.tag].status = ISSUED & tags[port.tag].count > 0;
  else
    empty_apply(stage);
  end;
end;

procedure empty_read(var request: read_t);
begin
  request.valid := false;
  undefine request.row;
  undefine request.tag;
  undefine request.generation;
end;

procedure forget(var view: side_t);
begin
  view.active := false;
  undefine view.warps;
  undefine view.final_sent;
end;

function targets(request: read_t; t: tag_t): boolean;
begin
  return request.valid & request.tag = t & request.generation = tags[t].generation;
end;

-- A stray message may target a tag that is free and not the next to be
-- allocated, dropped, or issued and finished by the launch side. Such a tag
-- cannot be issued anew before the message applies two edges later, so the
-- ring can recognize it. The tail tag is left out only because this model
-- can issue a primitive two edges after its acceptance, where the design
-- takes more than twenty.
function stray_target(t: tag_t): boolean;
begin
  return (tags[t].status = FREE & t != tail_tag)
         | tags[t].status = DROPPED
         | (tags[t].status = ISSUED & !side[t].active);
end;

-- ROTATION

-- Every state is turned so that the head tag is 0 and the head's first row
-- (the tail row when the ring is empty) is row 0. States that differ only by
-- this turn behave alike, so each is kept once.
function turn_tag(t: tag_t; shift: tag_t): tag_t;
begin
  return (t + TAGS - shift) % TAGS;
end;

function turn_row(r: row_t; shift: row_t): row_t;
begin
  return (r + ROWS - shift) % ROWS;
end;

procedure rotate();
var
  tag_shift: tag_t;
  row_shift: row_t;
  turned_tags: array[tag_t] of tag_entry_t;
  turned_side: array[tag_t] of side_t;
  turned_owner: array[row_t] of owner_t;
  turned_data: array[row_t] of row_data_t;
begin
  tag_shift := head_tag;
  if tags[head_tag].status = FREE then
    row_shift := tail_row;
  else
    row_shift := tags[head_tag].base;
  end;
  if tag_shift = 0 & row_shift = 0 then
    return;
  end;

  for t: tag_t do
    turned_tags[t] := tags[(t + tag_shift) % TAGS];
    turned_side[t] := side[(t + tag_shift) % TAGS];
    if turned_tags[t].status != FREE then
      turned_tags[t].base := turn_row(turned_tags[t].base, row_shift);
    end;
  end;
  tags := turned_tags;
  side := turned_side;

  for r: row_t do
    turned_owner[r] := owner[(r + row_shift) % ROWS];
    turned_data[r] := data[(r + row_shift) % ROWS];
    if turned_owner[r].valid then
      turned_owner[r].tag := turn_tag(turned_owner[r].tag, tag_shift);
    end;
    if turned_data[r].valid then
      turned_data[r].tag := turn_tag(turned_data[r].tag, tag_shift);
    end;
  end;
  owner := turned_owner;
  data := turned_data;

  if launch_q.valid then
    launch_q.tag := turn_tag(launch_q.tag, tag_shift);
  end;
  if release_q.valid then
    release_q.tag := turn_tag(release_q.tag, tag_shift);
  end;
  if launch_apply.valid then
    launch_apply.tag := turn_tag(launch_apply.tag, tag_shift);
  end;
  if release_apply.valid then
    release_apply.tag := turn_tag(release_apply.tag, tag_shift);
  end;
  if read1.valid then
    read1.tag := turn_tag(read1.tag, tag_shift);
    read1.row := turn_row(read1.row, row_shift);
  end;
  if read2.valid then
    read2.tag := turn_tag(read2.tag, tag_shift);
    read2.row := turn_row(read2.row, row_shift);
  end;

  head_tag := 0;
  tail_tag := turn_tag(tail_tag, tag_shift);
  issue_tag := turn_tag(issue_tag, tag_shift);
  tail_row := turn_row(tail_row, row_shift);
end;

-- GUARDS

function live_warps(): 0..TAGS * COUNT_MAX;
var
  count: 0..TAGS * COUNT_MAX;
begin
  count := 0;
  for t: tag_t do
    if side[t].active then
      count := count + side[t].warps;
    end;
  end;
  return count;
end;

-- A stall freezes allocation and the lanes. With one frozen primitive, an
-- acceptance waits until the previous primitive's rows are written, which
-- also keeps acceptances two edges apart, as the registered ring-full term
-- needs. Stray messages are sent only while some tag is issued or dropped,
-- so that a ring frozen by ring-full shows as a state that no edge changes.
procedure update_guards();
var
  warps: 0..TAGS * COUNT_MAX;
  busy: boolean;
begin
  warps := live_warps();
  busy := exists u: tag_t do tags[u].status = ISSUED | tags[u].status = DROPPED end;
  for t: tag_t do
    can_launch[t] := side[t].active & launch_ready_q & !side[t].final_sent & warps < WARPS;
    can_release[t] := side[t].active & side[t].warps > 0;
    can_final[t] := side[t].active & !side[t].final_sent;
    can_stray_release[t] := stray_target(t) & busy;
    can_stray_launch[t] := stray_target(t) & busy & launch_ready_q;
  end;
  can_write := !ring_full_q & writing;
  can_alloc := !ring_full_q & !writing;
  can_issue := complete(tags[issue_tag]);
end;

-- CLOCK EDGE

procedure edge(launch_tag: launch_choice_t; launch_stray: boolean;
               release_tag: release_choice_t; release_stray: boolean;
               lane: lane_choice_t; queue: queue_choice_t);
var
  old: array[tag_t] of tag_entry_t;
  entry: tag_entry_t;
  retire: boolean;
  head_ok_next: boolean;
  launch_ready_next: boolean;
  ring_full_next: boolean;
  is_issue: boolean;
  is_drop: boolean;
  launch_hit: boolean;
  release_hit: boolean;
  open: boolean;
  change: -1..1;
  row: row_t;
  writer: tag_t;
  found: boolean;
  t: tag_t;
  head: tag_t;
  alloc_rows: 0..MOST_ROWS;
  write: boolean;
  read: 0..TAGS;
begin
  write := lane = 1;
  alloc_rows := 0;
  if lane > 1 then
    alloc_rows := lane - 1;
  end;
  read := 0;
  if release_tag > 0 & release_tag <= TAGS & !release_stray then
    read := release_tag;
  end;

  old := tags;
  head := head_tag;
  retire := head_ok_q;

  -- Registered terms, from the values before the edge
  if retire then
    head_ok_next := retirable(old[next_tag(head_tag)]);
  else
    head_ok_next := retirable(old[head_tag]);
  end;
  launch_ready_next := forall u: tag_t do !near_full(old[u]) end;
  if ring_full_q then
    ring_full_next := !(free_rows >= release_level & free_tags >= 1);
  else
    ring_full_next := free_rows < assert_level | free_tags = 0;
  end;

  -- Macro read from read register 2
  if read2.valid then
    assert data[read2.row].valid "read of a row never written";
    assert data[read2.row].tag = read2.tag
           & data[read2.row].generation = read2.generation "read returned another primitive's data";
  end;

  -- Tag updates
  -- Issue at this edge opens the tag first. The value applied comes from the
  -- count read a cycle earlier and must equal the count now in the register.
  for u: tag_t do
    entry := old[u];
    is_issue := queue = 1 & issue_tag = u;
    is_drop := queue = 2 & issue_tag = u;
    launch_hit := launch_apply.valid & launch_apply.tag = u;
    release_hit := release_apply.valid & release_apply.tag = u;
    open := is_issue | (entry.status = ISSUED & entry.count > 0);

    if launch_hit then
      assert launch_apply.open | is_issue = open "count read missed a change of the tag";
      assert launch_apply.count = entry.count "count read missed a write";
      assert open != launch_apply.stray "launch dropped or stray launch taken";
    end;
    if release_hit then
      assert release_apply.open | is_issue = open "count read missed a change of the tag";
      assert release_apply.count = entry.count "count read missed a write";
      assert open != release_apply.stray "release dropped or stray release taken";
    end;

    change := 0;
    if launch_hit & open then
      change := change + 1;
    end;
    if release_hit & open then
      change := change - 1;
    end;

    if retire & head_tag = u then
      assert retirable(entry) "retire of a tag that is not retirable";
      assert entry.written = entry.rows "rows freed while a write is due";
      assert !targets(read1, u) & !targets(read2, u) "rows freed while a read is in flight";
      assert !side[u].active "tag retired while the launch side holds it";
      for k: 0..MOST_ROWS-1 do
        if k < entry.rows then
          row := (entry.base + k) % ROWS;
          assert owner[row].valid & owner[row].tag = u "retired row owned elsewhere";
          owner[row].valid := false;
          undefine owner[row].tag;
          undefine data[row];
          data[row].valid := false;
        end;
      end;
      tags[u].status := FREE;
      tags[u].count := 1;
      undefine tags[u].rows;
      undefine tags[u].base;
      undefine tags[u].written;
      undefine tags[u].generation;
    else
      assert entry.count + change <= COUNT_MAX "count overflow";
      tags[u].count := entry.count + change;
      if is_issue then
        assert complete(entry) "issue of a primitive whose rows are not written";
        tags[u].status := ISSUED;
        side[u].active := true;
        side[u].warps := 0;
        side[u].final_sent := false;
      elsif is_drop then
        assert complete(entry) "drop of a primitive whose rows are not written";
        tags[u].status := DROPPED;
      end;
    end;
  end;

  if retire then
    free_rows := free_rows + old[head_tag].rows;
    free_tags := free_tags + 1;
    head_tag := next_tag(head_tag);
  end;
  if queue != 0 then
    issue_tag := next_tag(issue_tag);
  end;

  -- Attribute row write, oldest primitive first
  if write then
    found := false;
    t := head;
    for k: 0..TAGS-1 do
      if !found & old[t].status = ALLOCATED & old[t].written < old[t].rows then
        found := true;
        writer := t;
      end;
      t := next_tag(t);
    end;
    assert found "write with no row due";
    row := (old[writer].base + old[writer].written) % ROWS;
    assert owner[row].valid & owner[row].tag = writer "write to a row not owned";
    data[row].valid := true;
    data[row].tag := writer;
    data[row].generation := old[writer].generation;
    tags[writer].written := old[writer].written + 1;
  end;

  -- Allocation
  if alloc_rows > 0 then
    assert old[tail_tag].status = FREE & !(retire & head = tail_tag) "tag owned twice";
    assert free_rows >= alloc_rows "free-row test passed without the rows";
    for k: 0..MOST_ROWS-1 do
      if k < alloc_rows then
        row := (tail_row + k) % ROWS;
        assert !owner[row].valid "row owned twice";
        owner[row].valid := true;
        owner[row].tag := tail_tag;
      end;
    end;
    tags[tail_tag].status := ALLOCATED;
    tags[tail_tag].rows := alloc_rows;
    tags[tail_tag].base := tail_row;
    tags[tail_tag].written := 0;
    tags[tail_tag].generation := generation;
    generation := !generation;
    tail_tag := next_tag(tail_tag);
    tail_row := (tail_row + alloc_rows) % ROWS;
    free_rows := free_rows - alloc_rows;
    free_tags := free_tags - 1;
  end;

  -- Count reads, then the port registers and the launch side
  read_count(launch_apply, launch_q);
  read_count(release_apply, release_q);
  if launch_tag = 0 then
    empty_port(launch_q);
  else
    t := launch_tag - 1;
    launch_q.valid := true;
    launch_q.tag := t;
    launch_q.stray := launch_stray;
    if !launch_stray then
      side[t].warps := side[t].warps + 1;
    end;
  end;
  if release_tag = 0 then
    empty_port(release_q);
  else
    t := (release_tag - 1) % TAGS;
    release_q.valid := true;
    release_q.tag := t;
    release_q.stray := release_stray;
    if !release_stray then
      if release_tag > TAGS then
        side[t].final_sent := true;
      else
        side[t].warps := side[t].warps - 1;
      end;
      if side[t].final_sent & side[t].warps = 0 then
        forget(side[t]);
      end;
    end;
  end;

  -- Read registers
  read2 := read1;
  if read = 0 then
    empty_read(read1);
  else
    t := read - 1;
    read1.valid := true;
    read1.row := (tags[t].base + tags[t].rows - 1) % ROWS;
    read1.tag := t;
    read1.generation := tags[t].generation;
  end;

  head_ok_q := head_ok_next;
  launch_ready_q := launch_ready_next;
  ring_full_q := ring_full_next;
  writing := pending() != 0;
  rotate();
  update_guards();
end;

-- START

-- Watermarks at their clamps: both low, low and high, both high
ruleset a_high: boolean; r_high: boolean do
startstate "reset"
begin
  for t: tag_t do
    tags[t].status := FREE;
    tags[t].count := 1;
    undefine tags[t].rows;
    undefine tags[t].base;
    undefine tags[t].written;
    undefine tags[t].generation;
    forget(side[t]);
  end;
  for row: row_t do
    owner[row].valid := false;
    undefine owner[row].tag;
    undefine data[row];
    data[row].valid := false;
  end;
  empty_port(launch_q);
  empty_port(release_q);
  empty_apply(launch_apply);
  empty_apply(release_apply);
  empty_read(read1);
  empty_read(read2);
  launch_ready_q := true;
  head_ok_q := false;
  ring_full_q := false;
  writing := false;
  head_tag := 0;
  tail_tag := 0;
  issue_tag := 0;
  tail_row := 0;
  free_rows := ROWS;
  free_tags := TAGS;
  generation := false;
  assert_level := a_high ? LEVEL_HIGH : LEVEL_LOW;
  release_level := r_high | a_high ? LEVEL_HIGH : LEVEL_LOW;
  update_guards();
end;
end;

-- RULES

-- The launch side follows the integration rule. A warp reads at latest at the
-- edge of its release, so a read rides with each warp's release and targets
-- the primitive's last row. Reads change no ring state, so this loses no
-- behaviour of the ring.
ruleset launch: launch_choice_t; release: release_choice_t; lane: lane_choice_t;
        queue: queue_choice_t do
rule "edge"
  (queue = 0 | can_issue)
  & (lane = 0 | (lane = 1 ? can_write : can_alloc))
  & (launch = 0 | can_launch[(launch + TAGS - 1) % TAGS])
  & (release = 0
     | (release > TAGS ? can_final[(release - 1) % TAGS] : can_release[(release - 1) % TAGS]))
==>
begin
  edge(launch, false, release, false, lane, queue);
end;
end;

-- A misbehaving launch side sends one stray launch or release.
ruleset t: tag_t; on_release: boolean; lane: lane_choice_t; queue: queue_choice_t do
rule "edge with a stray message"
  (queue = 0 | can_issue)
  & (lane = 0 | (lane = 1 ? can_write : can_alloc))
  & (on_release ? can_stray_release[t] : can_stray_launch[t])
==>
begin
  if on_release then
    edge(0, false, TAGS + t + 1, true, lane, queue);
  else
    edge(t + 1, true, 0, false, lane, queue);
  end;
end;
end;

-- PROPERTIES

function unowned_rows(): 0..ROWS;
var
  count: 0..ROWS;
begin
  count := 0;
  for row: row_t do
    if !owner[row].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_tag_count(): 0..TAGS;
var
  count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if tags[t].status = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- From the head, the live tags are issued or dropped, then allocated, and
-- issue_tag is the first allocated one. Every other tag is free.
function in_order(): boolean;
var
  t: tag_t;
  live: 0..TAGS;
  seen_allocated: boolean;
begin
  t := head_tag;
  live := TAGS - free_tags;
  seen_allocated := false;
  for k: 0..TAGS-1 do
    if k < live then
      if tags[t].status = FREE then
        return false;
      end;
      if tags[t].status = ALLOCATED then
        if !seen_allocated & t != issue_tag then
          return false;
        end;
        seen_allocated := true;
      elsif seen_allocated then
        return false;
      end;
    else
      if tags[t].status != FREE then
        return false;
      end;
    end;
    t := next_tag(t);
  end;
  return seen_allocated | issue_tag = (head_tag + live) % TAGS;
end;

-- The count plus the port registers' pending change equals the references
-- that the launch side still holds.
function count_matches(t: tag_t): boolean;
var
  pending_change: -2..2;
begin
  if tags[t].status != ISSUED then
    return !side[t].active;
  end;
  pending_change := 0;
  if launch_q.valid & launch_q.tag = t & !launch_q.stray then
    pending_change := pending_change + 1;
  end;
  if launch_apply.valid & launch_apply.tag = t & !launch_apply.stray then
    pending_change := pending_change + 1;
  end;
  if release_q.valid & release_q.tag = t & !release_q.stray then
    pending_change := pending_change - 1;
  end;
  if release_apply.valid & release_apply.tag = t & !release_apply.stray then
    pending_change := pending_change - 1;
  end;
  if side[t].active then
    return tags[t].count + pending_change = side[t].warps + (side[t].final_sent ? 0 : 1);
  else
    return tags[t].count + pending_change = 0;
  end;
end;

-- All state invariants in one pass
function consistent(): boolean;
begin
  assert writing = (pending() != 0) "writing flag stale";
  assert free_rows = unowned_rows() "free rows miscounted";
  assert free_tags = free_tag_count() "free tags miscounted";
  assert in_order() "issue or retirement out of order";
  for t: tag_t do
    assert count_matches(t) "count differs from the launch side's references";
    if tags[t].status != FREE then
      for k: 0..MOST_ROWS-1 do
        if k < tags[t].rows then
          assert owner[(tags[t].base + k) % ROWS].valid
                 & owner[(tags[t].base + k) % ROWS].tag = t "row of a live tag owned elsewhere";
        end;
      end;
    end;
  end;
  assert can_write = (!ring_full_q & writing)
         & can_alloc = (!ring_full_q & !writing)
         & can_issue = complete(tags[issue_tag]) "guards stale";
  return true;
end;

invariant "state consistent"
  consistent();
