-- IOSM sub-command messages: issue, merge, retry, hand-back and release

const
  PATHS: 2;
  SLOTS: 2;
  TAGS: 3;
  GENERATIONS: 4;
  MAX_PIECES: 2;
  QUEUE_DEPTH: 1;
  CREDITS: 1;
  MAX_REISSUES: 3;
  PARENTS: 3;

  -- Path failures allowed in one run. Four is the fewest that reach a
  -- hand-back after three reissues.
  FAILURES: 4;

  -- Retry rule without overflow mode: a new retry enters the queue whenever
  -- it has room, even while the scan of the pending vector runs.
  ORIGINAL_RETRY_RULE: false;

  -- The transport engine may send one more response for a sub-command after
  -- it returned a path failure for it, within the generation window.
  LATE_DUPLICATES: false;

  -- A hand-back leaves the table entry at its old generation.
  HANDBACK_KEEPS_GENERATION: false;

  -- Overflow mode ends after a pass that offered nothing, even when a retry
  -- was recorded behind the scan pointer during that pass.
  SCAN_IGNORES_NEW_RETRIES: false;

type
  path_t: scalarset(PATHS);
  slot_t: 0..SLOTS-1;
  ring_count_t: 0..SLOTS;
  parent_count_t: 0..PARENTS;
  failure_count_t: 0..FAILURES;
  tag_t: 0..TAGS-1;
  gen_t: 0..GENERATIONS-1;
  age_t: 0..GENERATIONS;
  piece_count_t: 0..MAX_PIECES;
  reissue_t: 0..MAX_REISSUES;
  credit_t: 0..CREDITS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  status_t: enum { SUCCESS, MEDIA_ERROR, PATHING_ERROR };
  response_t: enum { RESPONSE_SUCCESS, RESPONSE_ERROR, RESPONSE_PATH_FAILURE };

  table_entry_t: record
    slot: slot_t;
    gen: gen_t;
    path: path_t;
    reissues: reissue_t;
    last: boolean;
    count: piece_count_t;
  end;

  context_t: record
    count_known: boolean;
    count: piece_count_t;
    merged: piece_count_t;
    status: status_t;
  end;

  parent_t: record
    pieces: piece_count_t;
    cut: piece_count_t;
    number: parent_count_t;
    finished: piece_count_t;
    expected: status_t;
  end;

  path_state_t: record
    up: boolean;
    credit: credit_t;
  end;

  engine_entry_t: record
    live: boolean;
    gen: gen_t;
    path: path_t;
  end;

  late_t: record
    present: boolean;
    gen: gen_t;
    path: path_t;
    age: age_t;
  end;

  tag_register_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- paths and transport engines
  path: array [path_t] of path_state_t;
  engine: array [tag_t] of engine_entry_t;
  late: array [tag_t] of late_t;

  -- tags
  free: array [tag_t] of boolean;
  free_gen: array [tag_t] of gen_t;
  sub_table: array [tag_t] of table_entry_t;
  owner: array [tag_t] of slot_t;

  -- parents
  submitted: parent_count_t;
  released: parent_count_t;
  cut_count: ring_count_t;
  parent: array [slot_t] of parent_t;
  context: array [slot_t] of context_t;
  done: array [slot_t] of boolean;
  failed: array [slot_t] of boolean;

  failures: failure_count_t;

  -- retry queue and issue side
  pending: array [tag_t] of boolean;
  queue: array [queue_index_t] of tag_t;
  queue_count: queue_count_t;
  overflow: boolean;
  scanning: boolean;
  scan_pointer: tag_t;
  scan_found: boolean;
  held: tag_register_t;
  handback: tag_register_t;

function ring_count(): ring_count_t;
begin
  return submitted - released;
end;

function any_path_up(): boolean;
begin
  return exists p: path_t do path[p].up end;
end;

function lowest_free(t: tag_t): boolean;
begin
  return free[t] & forall u: tag_t do u < t -> !free[u] end;
end;

function eligible(p: path_t): boolean;
begin
  return path[p].up & path[p].credit > 0;
end;

function first_error(kept: status_t; new: status_t): status_t;
begin
  if kept = SUCCESS then
    return new;
  end;
  return kept;
end;

-- Generation moves of one tag age its late duplicate, which is discarded
-- once it could alias a live generation.
procedure age_late(t: tag_t);
begin
  if late[t].present then
    late[t].age := late[t].age + 1;
    if late[t].age = GENERATIONS then
      undefine late[t];
      late[t].present := false;
    end;
  end;
end;

procedure send(t: tag_t; p: path_t);
begin
  assert !engine[t].live "tag issued while live on a path";
  assert !(late[t].present & late[t].gen = sub_table[t].gen)
    "tag issued under the generation of a response still in flight";
  engine[t].live := true;
  engine[t].gen := sub_table[t].gen;
  engine[t].path := p;
  path[p].credit := path[p].credit - 1;
end;

procedure allocate(t: tag_t; s: slot_t);
begin
  assert free[t] "tag allocated twice";
  assert !pending[t] & !engine[t].live "allocated tag still in use";
  free[t] := false;
  owner[t] := s;
  undefine sub_table[t];
  sub_table[t].slot := s;
  sub_table[t].gen := free_gen[t];
  sub_table[t].reissues := 0;
  parent[s].cut := parent[s].cut + 1;
  sub_table[t].last := parent[s].cut = parent[s].pieces;
  if sub_table[t].last then
    sub_table[t].count := parent[s].pieces;
    cut_count := cut_count + 1;
  end;
  undefine free_gen[t];
  age_late(t);
end;

procedure release_tag(t: tag_t);
begin
  assert !free[t] "tag freed twice";
  assert !engine[t].live "tag freed while live on a path";
  assert !pending[t] "tag freed with a reissue pending";
  free[t] := true;
  free_gen[t] := (sub_table[t].gen + 1) % GENERATIONS;
  undefine owner[t];

  -- Stale generation and path stay in the table, as in the SRAM, when a
  -- late duplicate can still meet them.
  if LATE_DUPLICATES then
    undefine sub_table[t].slot;
    undefine sub_table[t].reissues;
    undefine sub_table[t].last;
    undefine sub_table[t].count;
  else
    undefine sub_table[t];
  end;
end;

-- Count one final outcome into the parent of the table entry
procedure merge_outcome(t: tag_t; outcome: status_t);
var
  s: slot_t;
begin
  s := sub_table[t].slot;
  assert context[s].merged < parent[s].pieces "merged count exceeds the pieces";
  context[s].merged := context[s].merged + 1;
  context[s].status := first_error(context[s].status, outcome);
  if sub_table[t].last then
    context[s].count_known := true;
    context[s].count := sub_table[t].count;
  end;

  if context[s].count_known & context[s].merged = context[s].count then
    assert !done[s] "parent completed twice";
    assert parent[s].finished = parent[s].pieces "parent completed early";
    done[s] := true;
    failed[s] := context[s].status != SUCCESS;
  end;

  release_tag(t);
end;

procedure record_retry(t: tag_t);
begin
  pending[t] := true;
  if queue_count < QUEUE_DEPTH & (ORIGINAL_RETRY_RULE | !overflow) then
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  else
    cover "retry recorded in the vector alone" true;
    overflow := true;
    if !SCAN_IGNORES_NEW_RETRIES then
      scan_found := true;
    end;
  end;
end;

-- Merger: drop checks, then path failure or outcome
procedure merge(t: tag_t; g: gen_t; p: path_t; r: response_t; genuine: boolean);
var
  drop: boolean;
  s: slot_t;
begin
  drop := pending[t] | sub_table[t].gen != g;
  if !drop then
    drop := sub_table[t].path != p;
  end;
  if genuine then
    assert !drop "completion of a live sub-command dropped";
  else
    assert drop "late duplicate accepted";
  end;

  -- reference outcome, from the engine's view of the sub-command
  if genuine & r != RESPONSE_PATH_FAILURE then
    s := owner[t];
    parent[s].finished := parent[s].finished + 1;
    if r = RESPONSE_ERROR then
      parent[s].expected := first_error(parent[s].expected, MEDIA_ERROR);
    end;
  end;

  if !drop then
    if r = RESPONSE_PATH_FAILURE then
      path[p].up := false;
      record_retry(t);
    elsif r = RESPONSE_ERROR then
      merge_outcome(t, MEDIA_ERROR);
    else
      merge_outcome(t, SUCCESS);
    end;
  end;
end;

procedure take_retry(t: tag_t);
begin
  assert pending[t] "retry offered with no reissue pending";
  held.valid := true;
  held.tag := t;
end;

procedure advance_scan();
begin
  if scan_pointer = TAGS - 1 then
    if !scan_found then
      overflow := false;
      scanning := false;
    end;
    scan_found := false;
    scan_pointer := 0;
  else
    scan_pointer := scan_pointer + 1;
  end;
end;

startstate "reset"
begin
  for p: path_t do
    path[p].up := true;
    path[p].credit := CREDITS;
  end;
  for t: tag_t do
    undefine engine[t];
    engine[t].live := false;
    undefine late[t];
    late[t].present := false;
    free[t] := true;
    free_gen[t] := 0;
    undefine sub_table[t];
    undefine owner[t];
    pending[t] := false;
  end;
  failures := 0;
  submitted := 0;
  released := 0;
  cut_count := 0;
  for s: slot_t do
    undefine parent[s];
    undefine context[s];
    done[s] := false;
    failed[s] := false;
  end;
  undefine queue;
  queue_count := 0;
  overflow := false;
  scanning := false;
  scan_pointer := 0;
  scan_found := false;
  undefine held;
  held.valid := false;
  undefine handback;
  handback.valid := false;
end;

-- Host submits a parent
ruleset n: 1..MAX_PIECES do
  rule "submit"
    submitted < PARENTS & ring_count() < SLOTS
  ==>
  var
    s: slot_t;
  begin
    s := submitted % SLOTS;
    parent[s].pieces := n;
    parent[s].cut := 0;
    parent[s].number := submitted;
    parent[s].finished := 0;
    parent[s].expected := SUCCESS;

    -- Stale entries and lap bits are checked in the pipeline model, so a new
    -- parent starts here from a clear context.
    context[s].count_known := false;
    context[s].count := 0;
    context[s].merged := 0;
    context[s].status := SUCCESS;
    submitted := submitted + 1;
  end;
end;

-- New piece on an eligible path
ruleset t: tag_t; p: path_t do
  rule "issue piece"
    cut_count < ring_count() & !held.valid & lowest_free(t) & eligible(p)
  ==>
  begin
    allocate(t, (released + cut_count) % SLOTS);
    sub_table[t].path := p;
    send(t, p);
  end;
end;

-- New piece with no usable path
ruleset t: tag_t do
  rule "hand back piece"
    cut_count < ring_count() & !held.valid & lowest_free(t) & !any_path_up()
    & !handback.valid
  ==>
  begin
    cover "piece handed back at once" true;
    allocate(t, (released + cut_count) % SLOTS);
    handback.valid := true;
    handback.tag := t;
  end;
end;

-- Engine answers a sub-command
ruleset t: tag_t; r: response_t do
  rule "engine response"
    engine[t].live & (r != RESPONSE_PATH_FAILURE | failures < FAILURES)
  ==>
  var
    g: gen_t;
    p: path_t;
  begin
    g := engine[t].gen;
    p := engine[t].path;
    undefine engine[t];
    engine[t].live := false;
    path[p].credit := path[p].credit + 1;
    if r = RESPONSE_PATH_FAILURE then
      failures := failures + 1;
    end;
    merge(t, g, p, r, true);
  end;
end;

-- Engine answers a path failure and keeps a late response for later
ruleset t: tag_t do
  rule "engine path failure with late response"
    LATE_DUPLICATES & engine[t].live & !late[t].present & failures < FAILURES
  ==>
  var
    g: gen_t;
    p: path_t;
  begin
    g := engine[t].gen;
    p := engine[t].path;
    undefine engine[t];
    engine[t].live := false;
    path[p].credit := path[p].credit + 1;
    late[t].present := true;
    late[t].gen := g;
    late[t].path := p;
    late[t].age := 0;
    failures := failures + 1;
    merge(t, g, p, RESPONSE_PATH_FAILURE, true);
  end;
end;

ruleset t: tag_t; r: response_t do
  rule "late response"
    late[t].present
  ==>
  var
    g: gen_t;
    p: path_t;
  begin
    g := late[t].gen;
    p := late[t].path;
    undefine late[t];
    late[t].present := false;
    merge(t, g, p, r, false);
  end;
end;

-- Software brings a path up once every path is down
ruleset p: path_t do
  rule "path brought up"
    !any_path_up()
  ==>
  begin
    path[p].up := true;
  end;
end;

-- Retry queue offers its head
rule "retry from queue"
  queue_count > 0 & !held.valid
==>
begin
  take_retry(queue[0]);
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Scan of the pending vector, one tag per step. It starts once the queue
-- has drained, then runs whole passes whatever enters the queue. It holds at
-- a set bit until the issue unit is free, so a held retry is not offered again.
rule "scan"
  overflow & (scanning | queue_count = 0)
  & !(pending[scan_pointer] & held.valid)
==>
begin
  scanning := true;
  if pending[scan_pointer] then
    cover "scan offers a retry" true;
    take_retry(scan_pointer);
    scan_found := true;
  end;
  advance_scan();
end;

-- Reissue on an eligible path
ruleset p: path_t do
  rule "reissue"
    held.valid & sub_table[held.tag].reissues < MAX_REISSUES & eligible(p)
  ==>
  var
    t: tag_t;
  begin
    t := held.tag;
    sub_table[t].gen := (sub_table[t].gen + 1) % GENERATIONS;
    sub_table[t].path := p;
    sub_table[t].reissues := sub_table[t].reissues + 1;
    age_late(t);
    pending[t] := false;
    undefine held;
    held.valid := false;
    send(t, p);
  end;
end;

-- Hand-back after three reissues or with no usable path
rule "hand back retry"
  held.valid & !handback.valid
  & (sub_table[held.tag].reissues = MAX_REISSUES | !any_path_up())
==>
var
  t: tag_t;
begin
  t := held.tag;
  cover "hand-back after three reissues" sub_table[t].reissues = MAX_REISSUES;
  cover "hand-back with no usable path" sub_table[t].reissues < MAX_REISSUES;
  if !HANDBACK_KEEPS_GENERATION then
    sub_table[t].gen := (sub_table[t].gen + 1) % GENERATIONS;
    age_late(t);
  end;
  pending[t] := false;
  undefine held;
  held.valid := false;
  handback.valid := true;
  handback.tag := t;
end;

-- Merger takes a hand-back, which is never dropped
rule "merge hand-back"
  handback.valid
==>
var
  t: tag_t;
  s: slot_t;
begin
  t := handback.tag;
  undefine handback;
  handback.valid := false;
  s := owner[t];
  parent[s].finished := parent[s].finished + 1;
  parent[s].expected := first_error(parent[s].expected, PATHING_ERROR);
  merge_outcome(t, PATHING_ERROR);
end;

-- In-order release
rule "release"
  ring_count() > 0 & done[released % SLOTS]
==>
var
  s: slot_t;
  status: status_t;
begin
  s := released % SLOTS;
  assert parent[s].number = released "parent released out of order";
  assert parent[s].finished = parent[s].pieces
    "parent released before its pieces";
  if failed[s] then
    status := context[s].status;
  else
    status := SUCCESS;
  end;
  assert status = parent[s].expected "parent released with the wrong status";
  cover "parent released with a media error" status = MEDIA_ERROR;
  cover "parent released with the pathing error" status = PATHING_ERROR;

  done[s] := false;
  failed[s] := false;
  undefine parent[s];
  undefine context[s];
  released := released + 1;
  cut_count := cut_count - 1;
end;

-- Workload finished, so the end state is not taken for a deadlock
rule "idle"
  released = PARENTS
==>
begin
end;

invariant "every tag is in exactly one place"
  forall t: tag_t do
    (free[t] ? 1 : 0) + (engine[t].live ? 1 : 0) + (pending[t] ? 1 : 0)
    + ((handback.valid & handback.tag = t) ? 1 : 0) = 1
  end;

invariant "a freed tag is not live on a path"
  forall t: tag_t do
    free[t] -> !engine[t].live
  end;

invariant "a pending tag is queued, held or left for the scan"
  forall t: tag_t do
    pending[t] ->
      ((exists i: queue_index_t do i < queue_count & queue[i] = t end)
       | (held.valid & held.tag = t)
       | overflow)
  end;

cover "reissue waits for credit"
  held.valid & any_path_up() & forall p: path_t do !eligible(p) end;

cover "late response while the reissue is pending"
  !LATE_DUPLICATES | exists t: tag_t do late[t].present & pending[t] end;

cover "late response after the reissue"
  !LATE_DUPLICATES | exists t: tag_t do late[t].present & engine[t].live end;

cover "late response after a hand-back"
  !LATE_DUPLICATES
  | exists t: tag_t do late[t].present & handback.valid & handback.tag = t end;

cover "late response to a free tag"
  !LATE_DUPLICATES | exists t: tag_t do late[t].present & free[t] end;

-- A dropped late response changes nothing in the block, so the run with late
-- responses checks safety alone.
liveness "every parent completes"
  LATE_DUPLICATES | released = PARENTS;
