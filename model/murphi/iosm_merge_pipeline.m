-- IOSM merge pipeline, one rule firing per core_clk edge

const
  SLOTS: 2;
  BANKS: 2;
  TAGS_PER_BANK: 2;
  TAGS: BANKS * TAGS_PER_BANK;
  PATHS: 2;
  GENERATIONS: 2;
  MAX_PIECES: 2;
  PARENTS: 3;
  FAILURES: 1;

  -- Merge stage always takes the context read data, with no bypass from the
  -- completion written one cycle earlier.
  NO_BYPASS: false;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  input_t: 0..TAGS;
  path_t: 0..PATHS-1;
  gen_t: 0..GENERATIONS-1;
  piece_count_t: 0..MAX_PIECES;
  parent_count_t: 0..PARENTS;
  ring_count_t: 0..SLOTS;
  failure_count_t: 0..FAILURES;

  status_t: enum { SUCCESS, ERROR_A, ERROR_B };
  response_t: enum { RESPONSE_SUCCESS, RESPONSE_ERROR_A, RESPONSE_ERROR_B,
                     RESPONSE_PATH_FAILURE };
  tag_state_t: enum { TAG_FREE, TAG_LIVE, TAG_MERGING, TAG_PENDING };
  retry_phase_t: enum { RETRY_READ, RETRY_WRITE };

  table_entry_t: record
    slot: slot_t;
    lap: boolean;
    gen: gen_t;
    path: path_t;
    last: boolean;
    count: piece_count_t;
  end;

  context_entry_t: record
    started: boolean;
    lap: boolean;
    known: boolean;
    count: piece_count_t;
    merged: piece_count_t;
    status: status_t;
  end;

  -- input register and arbitration
  stage_a_t: record
    valid: boolean;
    tag: tag_t;
    gen: gen_t;
    path: path_t;
    response: response_t;
    expected_merged: piece_count_t;
    expected_status: status_t;
  end;

  -- table read data
  stage_t_t: record
    valid: boolean;
    tag: tag_t;
    gen: gen_t;
    path: path_t;
    response: response_t;
    entry: table_entry_t;
    expected_merged: piece_count_t;
    expected_status: status_t;
  end;

  -- context read data, compare and merge, write-back
  stage_m_t: record
    valid: boolean;
    tag: tag_t;
    response: response_t;
    entry: table_entry_t;
    read: context_entry_t;
    expected_merged: piece_count_t;
    expected_status: status_t;
  end;

  -- done bits, and the bypass source
  stage_d_t: record
    valid: boolean;
    slot: slot_t;
    value: context_entry_t;
  end;

  parent_t: record
    pieces: piece_count_t;
    cut: piece_count_t;
    number: parent_count_t;
    merged: piece_count_t;
    status: status_t;
  end;

  retry_t: record
    valid: boolean;
    tag: tag_t;
    phase: retry_phase_t;
    entry: table_entry_t;
  end;

  release_read_t: record
    valid: boolean;
    data: context_entry_t;
  end;

var
  -- tables
  sub_table: array [tag_t] of table_entry_t;
  free_gen: array [tag_t] of gen_t;
  context: array [slot_t] of context_entry_t;
  tag_state: array [tag_t] of tag_state_t;
  done: array [slot_t] of boolean;
  failed: array [slot_t] of boolean;

  -- merge pipeline
  stage_a: stage_a_t;
  stage_t: stage_t_t;
  stage_m: stage_m_t;
  stage_d: stage_d_t;

  -- issue side and release
  retry: retry_t;
  release_read: release_read_t;
  submitted: parent_count_t;
  released: parent_count_t;
  cut_count: ring_count_t;
  failures: failure_count_t;

  -- sequential reference per parent
  parent: array [slot_t] of parent_t;

function bank(t: tag_t): bank_t;
begin
  return t / TAGS_PER_BANK;
end;

function lap_of(number: parent_count_t): boolean;
begin
  return (number / SLOTS) % 2 = 1;
end;

function ring_count(): ring_count_t;
begin
  return submitted - released;
end;

function first_error(kept: status_t; new: status_t): status_t;
begin
  if kept = SUCCESS then
    return new;
  end;
  return kept;
end;

function outcome(r: response_t): status_t;
begin
  switch r
  case RESPONSE_ERROR_A:
    return ERROR_A;
  case RESPONSE_ERROR_B:
    return ERROR_B;
  else
    return SUCCESS;
  end;
end;

-- One core_clk edge. The inputs of the cycle are a completion of a live
-- tag (or none, input = TAGS) with its response, and a parent offered by the
-- host with its piece count (pieces = 0 for none). The blocks are ordered so
-- that each reads the state from before the edge.
ruleset input: input_t; r: response_t; pieces: piece_count_t do
  rule "cycle"
    (input = TAGS -> r = RESPONSE_SUCCESS)
    & (input < TAGS -> tag_state[input] = TAG_LIVE)
    & (r = RESPONSE_PATH_FAILURE -> failures < FAILURES)
    & (pieces > 0 -> submitted < PARENTS & ring_count() < SLOTS)
  ==>
  var
    next_a: stage_a_t;
    next_t: stage_t_t;
    next_m: stage_m_t;
    next_d: stage_d_t;
    merger_bank_busy: boolean;
    merger_bank: bank_t;
    context_port_busy: boolean;
    base: context_entry_t;
    merged: context_entry_t;
    s: slot_t;
    t: tag_t;
    chosen: input_t;
    drop: boolean;
    table_access: array [bank_t] of 0..3;
  begin
    for b: bank_t do
      table_access[b] := 0;
    end;

    -- stage A: table read
    undefine next_t;
    next_t.valid := false;
    merger_bank_busy := stage_a.valid;
    undefine merger_bank;
    if stage_a.valid then
      merger_bank := bank(stage_a.tag);
      table_access[merger_bank] := table_access[merger_bank] + 1;
      next_t.valid := true;
      next_t.tag := stage_a.tag;
      next_t.gen := stage_a.gen;
      next_t.path := stage_a.path;
      next_t.response := stage_a.response;
      next_t.entry := sub_table[stage_a.tag];
      if stage_a.response != RESPONSE_PATH_FAILURE then
        next_t.expected_merged := stage_a.expected_merged;
        next_t.expected_status := stage_a.expected_status;
      end;
    end;

    -- stage T: drop checks and context read
    undefine next_m;
    next_m.valid := false;
    context_port_busy := false;
    if stage_t.valid then
      drop := stage_t.entry.gen != stage_t.gen
              | stage_t.entry.path != stage_t.path
              | tag_state[stage_t.tag] = TAG_PENDING;
      assert !drop "completion of a live sub-command dropped";
      next_m.valid := true;
      next_m.tag := stage_t.tag;
      next_m.response := stage_t.response;
      next_m.entry := stage_t.entry;
      if stage_t.response != RESPONSE_PATH_FAILURE then
        context_port_busy := true;
        next_m.read := context[stage_t.entry.slot];
        next_m.expected_merged := stage_t.expected_merged;
        next_m.expected_status := stage_t.expected_status;
      end;
    end;

    -- release, which yields the context read port to the merger
    if release_read.valid then
      s := released % SLOTS;
      assert release_read.data.started
             & release_read.data.lap = lap_of(released)
        "release read a context entry of another lap";
      assert release_read.data.status = parent[s].status
        "parent released with the wrong status";
      undefine release_read;
      release_read.valid := false;
      done[s] := false;
      failed[s] := false;
      undefine parent[s];
      released := released + 1;
      cut_count := cut_count - 1;
    elsif ring_count() > 0 & done[released % SLOTS] then
      s := released % SLOTS;
      assert parent[s].number = released "parent released out of order";
      if !failed[s] then
        assert parent[s].status = SUCCESS
          "parent released with the wrong status";
        done[s] := false;
        undefine parent[s];
        released := released + 1;
        cut_count := cut_count - 1;
      elsif !context_port_busy then
        assert !(stage_m.valid & stage_m.response != RESPONSE_PATH_FAILURE
                 & stage_m.entry.slot = s) "release read met a context write";
        release_read.valid := true;
        release_read.data := context[s];
      end;
    end;

    -- stage D: done and error bits
    if stage_d.valid then
      s := stage_d.slot;
      if stage_d.value.known & stage_d.value.merged = stage_d.value.count then
        assert !done[s] "parent completed twice";
        assert parent[s].merged = parent[s].pieces "parent completed early";
        done[s] := true;
        failed[s] := stage_d.value.status != SUCCESS;
      end;
    end;

    -- issue side: a reissue goes first, in a bank the merger is not reading
    if retry.valid & !(merger_bank_busy & merger_bank = bank(retry.tag)) then
      t := retry.tag;
      table_access[bank(t)] := table_access[bank(t)] + 1;
      if retry.phase = RETRY_READ then
        retry.entry := sub_table[t];
        retry.phase := RETRY_WRITE;
      else
        sub_table[t] := retry.entry;
        sub_table[t].gen := (retry.entry.gen + 1) % GENERATIONS;
        sub_table[t].path := (retry.entry.path + 1) % PATHS;
        tag_state[t] := TAG_LIVE;
        undefine retry;
        retry.valid := false;
      end;
    elsif !retry.valid & cut_count < ring_count() then
      chosen := TAGS;
      for u: tag_t do
        if chosen = TAGS & tag_state[u] = TAG_FREE
           & !(merger_bank_busy & merger_bank = bank(u)) then
          chosen := u;
        end;
      end;
      if chosen < TAGS then
        cover "new issue beside a merge read" merger_bank_busy;
        s := (released + cut_count) % SLOTS;
        table_access[bank(chosen)] := table_access[bank(chosen)] + 1;
        parent[s].cut := parent[s].cut + 1;
        sub_table[chosen].slot := s;
        sub_table[chosen].gen := free_gen[chosen];
        sub_table[chosen].lap := lap_of(parent[s].number);
        -- Path choice is left to the message model.
        sub_table[chosen].path := 0;
        sub_table[chosen].last := parent[s].cut = parent[s].pieces;
        if sub_table[chosen].last then
          sub_table[chosen].count := parent[s].pieces;
          cut_count := cut_count + 1;
        else
          undefine sub_table[chosen].count;
        end;
        tag_state[chosen] := TAG_LIVE;
        undefine free_gen[chosen];
      else
        cover "new issue waits for a bank" true;
      end;
    end;

    for b: bank_t do
      assert table_access[b] <= 1 "two accesses to one table bank in a cycle";
    end;

    -- stage M: compare, merge and write-back
    undefine next_d;
    next_d.valid := false;
    if stage_m.valid then
      t := stage_m.tag;
      if stage_m.response = RESPONSE_PATH_FAILURE then
        assert !retry.valid "second retry while one is in progress";
        tag_state[t] := TAG_PENDING;
        retry.valid := true;
        retry.tag := t;
        retry.phase := RETRY_READ;
      else
        s := stage_m.entry.slot;

        -- The read issued one cycle earlier met the write of the stage
        -- ahead when both are to one slot, so that value comes from stage D.
        if !NO_BYPASS & stage_d.valid & stage_d.slot = s then
          base := stage_d.value;
        else
          base := stage_m.read;
        end;
        if !base.started | base.lap != stage_m.entry.lap then
          base.started := true;
          base.lap := stage_m.entry.lap;
          base.known := false;
          base.count := 0;
          base.merged := 0;
          base.status := SUCCESS;
        end;

        merged := base;
        merged.merged := base.merged + 1;
        merged.status := first_error(base.status, outcome(stage_m.response));
        if stage_m.entry.last then
          merged.known := true;
          merged.count := stage_m.entry.count;
        end;
        assert merged.merged = stage_m.expected_merged
          "merged count differs from the sequential reference";
        assert merged.status = stage_m.expected_status
          "first error differs from the sequential reference";

        context[s] := merged;
        next_d.valid := true;
        next_d.slot := s;
        next_d.value := merged;
        tag_state[t] := TAG_FREE;
        free_gen[t] := (stage_m.entry.gen + 1) % GENERATIONS;
      end;
    end;

    -- host parent
    if pieces > 0 then
      s := submitted % SLOTS;
      parent[s].pieces := pieces;
      parent[s].cut := 0;
      parent[s].number := submitted;
      parent[s].merged := 0;
      parent[s].status := SUCCESS;
      submitted := submitted + 1;
    end;

    -- completion input, with its reference result in merge order
    undefine next_a;
    next_a.valid := false;
    if input < TAGS then
      tag_state[input] := TAG_MERGING;
      next_a.valid := true;
      next_a.tag := input;
      next_a.gen := sub_table[input].gen;
      next_a.path := sub_table[input].path;
      next_a.response := r;
      if r = RESPONSE_PATH_FAILURE then
        failures := failures + 1;
      else
        s := sub_table[input].slot;
        parent[s].merged := parent[s].merged + 1;
        parent[s].status := first_error(parent[s].status, outcome(r));
        next_a.expected_merged := parent[s].merged;
        next_a.expected_status := parent[s].status;
      end;
    end;

    stage_a := next_a;
    stage_t := next_t;
    stage_m := next_m;
    stage_d := next_d;
  end;
end;

startstate "reset"
begin
  for t: tag_t do
    undefine sub_table[t];
    free_gen[t] := 0;
    tag_state[t] := TAG_FREE;
  end;
  for s: slot_t do
    undefine context[s];
    context[s].started := false;
    done[s] := false;
    failed[s] := false;
    undefine parent[s];
  end;
  undefine stage_a;
  stage_a.valid := false;
  undefine stage_t;
  stage_t.valid := false;
  undefine stage_m;
  stage_m.valid := false;
  undefine stage_d;
  stage_d.valid := false;
  undefine retry;
  retry.valid := false;
  undefine release_read;
  release_read.valid := false;
  submitted := 0;
  released := 0;
  cut_count := 0;
  failures := 0;
end;

cover "back-to-back completions to one parent"
  stage_m.valid & stage_d.valid & stage_m.response != RESPONSE_PATH_FAILURE
  & stage_m.entry.slot = stage_d.slot;

cover "merge into a context entry of the previous lap"
  stage_m.valid & stage_m.response != RESPONSE_PATH_FAILURE
  & stage_m.read.started & stage_m.read.lap != stage_m.entry.lap;

cover "reissue waits for the merger's bank"
  retry.valid & stage_a.valid & bank(stage_a.tag) = bank(retry.tag);

cover "failed parent released"
  release_read.valid;

-- Every stage moves on each edge and a live tag can always answer, so a
-- parent can only hang in a state where nothing is left to do.
invariant "no parent left waiting in a quiet block"
  (!stage_a.valid & !stage_t.valid & !stage_m.valid & !stage_d.valid
   & !retry.valid & !release_read.valid & cut_count = ring_count()
   & forall t: tag_t do tag_state[t] = TAG_FREE end)
  -> forall n: 0..SLOTS-1 do
       n < ring_count() -> done[(released + n) % SLOTS]
     end;
