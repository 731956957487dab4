-- ============================================================================
-- l15_bank_pipe.m
-- Bank pipeline, cycle by cycle, with its tables
-- ============================================================================

const
  CORE_COUNT:     2;
  TAG_COUNT:      2;
  LINE_COUNT:     3;
  CHUNK_COUNT:    2;
  WAY_COUNT:      2;
  ENTRY_COUNT:    2;
  SLOT_COUNT:     1;
  IQ_DEPTH:       1;
  ARQ_DEPTH:      1;
  RQ_LIMIT:       2;
  REPLAY_LIMIT:   2;
  CONFIG_COUNT:   5;

type
  core_t:  scalarset(CORE_COUNT);
  tag_t:   scalarset(TAG_COUNT);
  line_t:  scalarset(LINE_COUNT);
  chunk_t: scalarset(CHUNK_COUNT);
  way_t:   scalarset(WAY_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  slot_t:  scalarset(SLOT_COUNT);

  config_t:         0 .. CONFIG_COUNT - 1;
  replay_index_t:   0 .. REPLAY_LIMIT - 1;
  replay_count_t:   0 .. REPLAY_LIMIT;
  response_count_t: 0 .. RQ_LIMIT;

  request_state_t: enum {
    REQUEST_IDLE,
    REQUEST_SKID,
    REQUEST_QUEUED,
    REQUEST_PIPE,
    REQUEST_REPLAY,
    REQUEST_MERGED,
    REQUEST_B3,
    REQUEST_RESPONSE_QUEUE
  };

  request_t: record
    state: request_state_t;
    line:  line_t;
    chunk: chunk_t;
    slot:  slot_t;
  end;

  stage_kind_t: enum { STAGE_EMPTY, STAGE_READ, STAGE_FILL };

  stage_t: record
    kind:      stage_kind_t;
    core:      core_t;
    tag:       tag_t;
    matched:   boolean;
    way:       way_t;
    entry:     entry_t;
    installed: boolean;
  end;

  phase_t: enum {
    PHASE_AR_PENDING,
    PHASE_AR_QUEUE,
    PHASE_L2,
    PHASE_FILL_READY,
    PHASE_FILL_PIPE
  };

  field_t: record
    valid: boolean;
    tag:   tag_t;
    slot:  slot_t;
  end;

  entry_record_t: record
    valid:   boolean;
    line:    line_t;
    phase:   phase_t;
    noalloc: boolean;
    closed:  boolean;
    failed:  boolean;
    fields:  array [core_t] of array [chunk_t] of field_t;
  end;

  replay_record_t: record
    valid:    boolean;
    core:     core_t;
    tag:      tag_t;
    eligible: boolean;
  end;

  way_flags_t: array [way_t] of boolean;

  fill_input_t: record
    valid: boolean;
    entry: entry_t;
  end;

  queue_record_t: record
    valid: boolean;
    core:  core_t;
    tag:   tag_t;
  end;

var
  -- sizes, fixed at reset
  replay_depth:   1 .. REPLAY_LIMIT;
  rq_depth:       1 .. RQ_LIMIT;
  read_limit:     2 .. 3;
  control_events: boolean;

  -- cores and top
  request:          array [core_t] of array [tag_t] of request_t;
  request_credit:   0 .. IQ_DEPTH;
  credit_returning: 0 .. IQ_DEPTH;

  -- bank registers
  input_queue:     queue_record_t;
  fill_input:      fill_input_t;
  b1:              stage_t;
  b2:              stage_t;
  response_credit: response_count_t;
  miss_credit:     0 .. ARQ_DEPTH;
  enable:          boolean;

  -- tag, valid, pin and replacement state
  line_valid: array [way_t] of boolean;
  line_tag:   array [way_t] of line_t;
  line_data:  array [way_t] of line_t;
  pin:        array [way_t] of array [slot_t] of boolean;
  lru_way:    way_t;

  -- miss-status table and replay queue
  entry:    array [entry_t] of entry_record_t;
  replay:   array [replay_index_t] of replay_record_t;
  reserved: replay_count_t;

  -- checks only
  held: array [slot_t] of array [line_t] of boolean;

-- counts

function open_reads(): 0 .. CORE_COUNT * TAG_COUNT;
var
  count: 0 .. CORE_COUNT * TAG_COUNT;
begin
  count := 0;
  for c: core_t do
    for t: tag_t do
      if request[c][t].state != REQUEST_IDLE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reads_in(state: request_state_t): 0 .. CORE_COUNT * TAG_COUNT;
var
  count: 0 .. CORE_COUNT * TAG_COUNT;
begin
  count := 0;
  for c: core_t do
    for t: tag_t do
      if request[c][t].state = state then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function replay_used(): replay_count_t;
var
  count: replay_count_t;
begin
  count := 0;
  for r: replay_index_t do
    if replay[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function stage_reads(): 0 .. 2;
var
  count: 0 .. 2;
begin
  count := 0;
  if b1.kind = STAGE_READ then
    count := count + 1;
  end;
  if b2.kind = STAGE_READ then
    count := count + 1;
  end;
  return count;
end;

function field_count(c: core_t; t: tag_t): 0 .. ENTRY_COUNT * CHUNK_COUNT;
var
  count: 0 .. ENTRY_COUNT * CHUNK_COUNT;
begin
  count := 0;
  for e: entry_t do
    for k: chunk_t do
      if entry[e].valid & entry[e].fields[c][k].valid then
        if entry[e].fields[c][k].tag = t then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- ways and pins

function other_way(w: way_t): way_t;
var
  other: way_t;
begin
  for x: way_t do
    if x != w then
      other := x;
    end;
  end;
  return other;
end;

-- A hit or an installed fill at B2 sets pins in this cycle, and B1 sees
-- them through the forwarding path.

function b2_hit(): boolean;
begin
  if b2.kind != STAGE_READ | !b2.matched then
    return false;
  end;
  return line_valid[b2.way] & enable;
end;

function b2_sets_pin(w: way_t; s: slot_t): boolean;
begin
  if b2.kind = STAGE_READ then
    return b2_hit() & b2.way = w & request[b2.core][b2.tag].slot = s;
  elsif b2.kind = STAGE_FILL then
    if !b2.installed | b2.way != w then
      return false;
    end;
    return exists c: core_t do
             exists k: chunk_t do
               entry[b2.entry].fields[c][k].valid
               & entry[b2.entry].fields[c][k].slot = s
             end
           end;
  else
    return false;
  end;
end;

function pinned_now(w: way_t): boolean;
begin
  return exists s: slot_t do pin[w][s] | b2_sets_pin(w, s) end;
end;

function victim_exists(): boolean;
begin
  return exists w: way_t do !line_valid[w] | !pinned_now(w) end;
end;

-- The victim is the LRU way when both ways are free, which is as good as
-- the lowest index and keeps symmetry reduction sound.

function victim_way(): way_t;
begin
  if !line_valid[lru_way] then
    return lru_way;
  elsif !line_valid[other_way(lru_way)] then
    return other_way(lru_way);
  elsif !pinned_now(lru_way) then
    return lru_way;
  else
    return other_way(lru_way);
  end;
end;

-- draw over

function draw_over(s: slot_t): boolean;
begin
  return forall c: core_t do
           forall t: tag_t do
             request[c][t].state = REQUEST_IDLE | request[c][t].slot != s
           end
         end;
end;

-- table updates

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := STAGE_EMPTY;
end;

procedure answer(c: core_t; t: tag_t);
begin
  undefine request[c][t];
  request[c][t].state := REQUEST_IDLE;
end;

procedure enqueue_replay(c: core_t; t: tag_t);
var
  placed: boolean;
begin
  assert replay_used() < replay_depth "replay queue overflow";
  placed := false;
  for r: replay_index_t do
    if !placed & !replay[r].valid then
      replay[r].valid := true;
      replay[r].core := c;
      replay[r].tag := t;
      replay[r].eligible := false;
      placed := true;
    end;
  end;
  request[c][t].state := REQUEST_REPLAY;
end;

procedure dequeue_replay();
begin
  for r: replay_index_t do
    if r < REPLAY_LIMIT - 1 then
      replay[r] := replay[r + 1];
    end;
  end;
  undefine replay[REPLAY_LIMIT - 1];
  replay[REPLAY_LIMIT - 1].valid := false;
end;

-- B2 of a read: hit, merge, allocate or replay

procedure b2_read();
var
  c:       core_t;
  t:       tag_t;
  l:       line_t;
  k:       chunk_t;
  s:       slot_t;
  matched: boolean;
  match:   entry_t;
  free:    boolean;
  a:       entry_t;
begin
  c := b2.core;
  t := b2.tag;
  assert request[c][t].state = REQUEST_PIPE "read at B2 not issued";
  l := request[c][t].line;
  k := request[c][t].chunk;
  s := request[c][t].slot;

  if b2_hit() then
    assert !isundefined(line_data[b2.way]) "hit reads a way whose data is not written";
    assert line_data[b2.way] = l "hit reads data of another line";
    cover "hit beside a fill at B1" b1.kind = STAGE_FILL;
    pin[b2.way][s] := true;
    lru_way := other_way(b2.way);
    held[s][l] := true;
    request[c][t].state := REQUEST_B3;
    reserved := reserved - 1;
    return;
  end;

  response_credit := response_credit + 1;

  matched := false;
  free := false;
  for e: entry_t do
    if entry[e].valid then
      if !entry[e].closed & entry[e].line = l then
        matched := true;
        match := e;
      end;
    elsif !free then
      -- Free entries hold no state, so the first one is as good as any.
      free := true;
      a := e;
    end;
  end;

  if matched then
    if entry[match].fields[c][k].valid then
      cover "replay on a taken field" true;
      reserved := reserved - 1;
      enqueue_replay(c, t);
    else
      cover "merge while the fill is at B1"
        b1.kind = STAGE_FILL & b1.entry = match;
      entry[match].fields[c][k].valid := true;
      entry[match].fields[c][k].tag := t;
      entry[match].fields[c][k].slot := s;
      request[c][t].state := REQUEST_MERGED;
      reserved := reserved - 1;
    end;
  elsif free then
    assert !entry[a].valid "allocation into a busy entry";
    entry[a].valid := true;
    entry[a].line := l;
    entry[a].phase := PHASE_AR_PENDING;
    entry[a].noalloc := !enable;
    entry[a].closed := false;
    for c2: core_t do
      for k2: chunk_t do
        entry[a].fields[c2][k2].valid := false;
      end;
    end;
    entry[a].fields[c][k].valid := true;
    entry[a].fields[c][k].tag := t;
    entry[a].fields[c][k].slot := s;
    request[c][t].state := REQUEST_MERGED;
    reserved := reserved - 1;
  else
    cover "replay on a full table" true;
    reserved := reserved - 1;
    enqueue_replay(c, t);
  end;
end;

-- B2 of a fill: data write, targets, retire

procedure b2_fill();
var
  e: entry_t;
  l: line_t;
  t: tag_t;
  s: slot_t;
begin
  e := b2.entry;
  assert entry[e].valid & entry[e].phase = PHASE_FILL_PIPE "fill at B2 without an entry";
  l := entry[e].line;

  if b2.installed then
    line_data[b2.way] := l;
  end;

  for c: core_t do
    for k: chunk_t do
      if entry[e].fields[c][k].valid then
        t := entry[e].fields[c][k].tag;
        s := entry[e].fields[c][k].slot;
        assert request[c][t].state = REQUEST_MERGED "target not waiting on a fill";
        assert request[c][t].line = l & request[c][t].chunk = k "target of another read";
        if b2.installed then
          pin[b2.way][s] := true;
          held[s][l] := true;
        end;
        answer(c, t);
      end;
    end;
  end;

  clear_entry(e);
  for r: replay_index_t do
    if replay[r].valid then
      replay[r].eligible := true;
    end;
  end;
end;

-- B1 of a fill: victim, tag write, valid

procedure b1_fill(v: way_t; invalidate_now: boolean; found: boolean;
                  pinned: way_flags_t; var next: stage_t);
var
  e:         entry_t;
  installed: boolean;
begin
  e := b1.entry;
  assert entry[e].valid & entry[e].phase = PHASE_FILL_PIPE "fill at B1 without an entry";

  installed := found & enable & !entry[e].noalloc
               & !entry[e].closed & !entry[e].failed;
  cover "fill into a closed entry" entry[e].closed;
  cover "fill of a disabled entry" entry[e].noalloc & !entry[e].closed;
  cover "fill with an error" entry[e].failed;
  cover "fill with every way pinned" !found;

  next.kind := STAGE_FILL;
  next.entry := e;
  if installed then
    if line_valid[v] then
      assert !pinned[v] "pinned line evicted";
      cover "fill evicts a line" true;
    end;
    line_tag[v] := entry[e].line;
    undefine line_data[v];
    for s: slot_t do
      pin[v][s] := false;
    end;
    if invalidate_now then
      -- Clear wins, and the fill counts as not installed, so that B2 sets
      -- no pins on a way that is no longer valid.
      cover "invalidate in the cycle of fill B1" true;
      installed := false;
      undefine line_tag[v];
    else
      line_valid[v] := true;
    end;
  end;
  next.installed := installed;
  if installed then
    next.way := v;
  end;
end;

-- reset

-- Each size runs as its own start state. Two reads meet at B2 only with
-- two replay slots and two credits, and a reservation alone holds a read
-- back only with fewer replay slots than credits. Invalidate and enable
-- changes run with two reads to keep the state count down.

ruleset config: config_t do
  startstate "reset"
  begin
    switch config
    case 0:
      replay_depth := 2;
      rq_depth := 2;
      read_limit := 2;
      control_events := true;
    case 1:
      replay_depth := 2;
      rq_depth := 2;
      read_limit := 3;
      control_events := false;
    case 2:
      replay_depth := 1;
      rq_depth := 2;
      read_limit := 3;
      control_events := false;
    case 3:
      replay_depth := 1;
      rq_depth := 1;
      read_limit := 3;
      control_events := false;
    else
      replay_depth := 1;
      rq_depth := 1;
      read_limit := 2;
      control_events := true;
    end;

    for c: core_t do
      for t: tag_t do
        answer(c, t);
      end;
    end;
    request_credit := IQ_DEPTH;
    credit_returning := 0;

    undefine input_queue;
    input_queue.valid := false;
    undefine fill_input;
    fill_input.valid := false;
    clear_stage(b1);
    clear_stage(b2);
    response_credit := rq_depth;
    miss_credit := ARQ_DEPTH;
    enable := true;

    for w: way_t do
      line_valid[w] := false;
      undefine line_tag[w];
      undefine line_data[w];
      for s: slot_t do
        pin[w][s] := false;
      end;
      lru_way := w;
    end;

    for e: entry_t do
      clear_entry(e);
    end;
    for r: replay_index_t do
      undefine replay[r];
      replay[r].valid := false;
    end;
    reserved := 0;

    for s: slot_t do
      for l: line_t do
        held[s][l] := false;
      end;
    end;
  end;

end;

-- clock with its control pulses

ruleset invalidate_now: boolean; enable_change: boolean;
        done: boolean; d: slot_t do
  rule "clock"
    (control_events | !invalidate_now & !enable_change)
    & (!done | draw_over(d))
  ==>
  var
    b2_pin:         array [way_t] of array [slot_t] of boolean;
    b2_line:        line_t;
    pinned:         way_flags_t;
    found:          boolean;
    victim:         way_t;
    send_fill:      boolean;
    issue_replay:   boolean;
    issue_new:      boolean;
    next_b1:        stage_t;
    next_b2:        stage_t;
    c:              core_t;
    t:              tag_t;
  begin
    -- decisions on the state at the start of the cycle
    send_fill := fill_input.valid;

    -- A replay moves its own queue slot into a reservation, so it needs no
    -- free slot. Asking for one deadlocks the bank once the queue is full.
    issue_replay := !send_fill & replay[0].valid & replay[0].eligible
                    & response_credit > 0;
    issue_new := !send_fill & !issue_replay & input_queue.valid
                 & response_credit > 0
                 & reserved + replay_used() < replay_depth;
    cover "read held back by the replay reservation"
      !send_fill & !issue_replay & input_queue.valid & response_credit > 0
      & reserved + replay_used() = replay_depth;
    cover "read held back by the response credit"
      !send_fill & input_queue.valid & response_credit = 0;

    for w: way_t do
      for s: slot_t do
        b2_pin[w][s] := b2_sets_pin(w, s);
      end;
      pinned[w] := pinned_now(w);
    end;
    found := victim_exists();
    victim := victim_way();
    if b1.kind = STAGE_FILL then
      cover "two fills back to back" b2.kind = STAGE_FILL & b2.installed;
      cover "forwarded pin steers the victim"
        found & (forall x: way_t do line_valid[x] end)
        & exists x: way_t do
            !(exists s: slot_t do pin[x][s] end) & pinned[x]
          end;
    end;
    undefine b2_line;
    if b2.kind = STAGE_FILL then
      b2_line := entry[b2.entry].line;
    elsif b2.kind = STAGE_READ then
      b2_line := request[b2.core][b2.tag].line;
    end;

    -- B3 to the top response queue
    for c2: core_t do
      for t2: tag_t do
        if request[c2][t2].state = REQUEST_B3 then
          request[c2][t2].state := REQUEST_RESPONSE_QUEUE;
        end;
      end;
    end;
    assert reads_in(REQUEST_RESPONSE_QUEUE) <= rq_depth "response queue overflow";

    -- B2 reads the tables before B1 writes them
    if b2.kind = STAGE_READ then
      b2_read();
    elsif b2.kind = STAGE_FILL then
      b2_fill();
    end;

    -- B1, with pins forwarded from this cycle's B2
    undefine next_b2;
    next_b2.kind := STAGE_EMPTY;
    if b1.kind = STAGE_READ then
      next_b2 := b1;
      next_b2.matched := false;
      for w: way_t do
        if !isundefined(line_tag[w]) then
          if line_tag[w] = request[b1.core][b1.tag].line then
            next_b2.matched := true;
            next_b2.way := w;
          end;
        end;
      end;
      cover "read at B1 behind an installing fill"
        b2.kind = STAGE_FILL & b2.installed & next_b2.matched
        & next_b2.way = b2.way;
    elsif b1.kind = STAGE_FILL then
      b1_fill(victim, invalidate_now, found, pinned, next_b2);
    end;

    -- issue into B1
    undefine next_b1;
    next_b1.kind := STAGE_EMPTY;
    if send_fill then
      next_b1.kind := STAGE_FILL;
      next_b1.entry := fill_input.entry;
      undefine fill_input;
      fill_input.valid := false;
    elsif issue_replay then
      c := replay[0].core;
      t := replay[0].tag;
      assert request[c][t].state = REQUEST_REPLAY "replay of a read not replayed";
      cover "replay reissued" true;
      dequeue_replay();
      next_b1.kind := STAGE_READ;
      next_b1.core := c;
      next_b1.tag := t;
      request[c][t].state := REQUEST_PIPE;
      reserved := reserved + 1;
      response_credit := response_credit - 1;
    elsif issue_new then
      c := input_queue.core;
      t := input_queue.tag;
      assert request[c][t].state = REQUEST_QUEUED "issue of a read not queued";
      undefine input_queue;
      input_queue.valid := false;
      next_b1.kind := STAGE_READ;
      next_b1.core := c;
      next_b1.tag := t;
      request[c][t].state := REQUEST_PIPE;
      reserved := reserved + 1;
      response_credit := response_credit - 1;
      credit_returning := credit_returning + 1;
    end;
    b1 := next_b1;
    b2 := next_b2;

    -- draw done, where a pin set at B2 in this cycle wins
    if done then
      for w: way_t do
        if !b2_pin[w][d] then
          pin[w][d] := false;
        end;
      end;
      for l: line_t do
        if !(exists w: way_t do b2_pin[w][d] end) then
          held[d][l] := false;
        elsif l != b2_line then
          held[d][l] := false;
        end;
      end;
    end;

    -- invalidate wins over every same-cycle write
    if invalidate_now then
      for w: way_t do
        line_valid[w] := false;
        undefine line_tag[w];
        undefine line_data[w];
        for s: slot_t do
          pin[w][s] := false;
        end;
      end;
      for e: entry_t do
        if entry[e].valid then
          entry[e].closed := true;
          entry[e].noalloc := true;
        end;
      end;
      for s: slot_t do
        for l: line_t do
          held[s][l] := false;
        end;
      end;
    end;

    if enable_change then
      enable := !enable;
      if !enable then
        for e: entry_t do
          if entry[e].valid then
            entry[e].noalloc := true;
          end;
        end;
      end;
    end;
  end;
end;

-- cores and top, between clocks

-- The arbiter, the AR offer and the fill bus act between clocks. A grant
-- just before a clock is a grant in the previous cycle. Offers may go in
-- any order, which covers oldest first because L2 answers in any order.

ruleset c: core_t; t: tag_t; l: line_t; k: chunk_t; s: slot_t do
  rule "core presents a read"
    request[c][t].state = REQUEST_IDLE
    & open_reads() < read_limit
    & forall t2: tag_t do request[c][t2].state != REQUEST_SKID end
  ==>
  begin
    request[c][t].state := REQUEST_SKID;
    request[c][t].line := l;
    request[c][t].chunk := k;
    request[c][t].slot := s;
  end;
end;

ruleset c: core_t; t: tag_t do
  rule "arbiter grants a read"
    request[c][t].state = REQUEST_SKID & request_credit > 0
  ==>
  begin
    assert !input_queue.valid "input queue overflow";
    request[c][t].state := REQUEST_QUEUED;
    input_queue.valid := true;
    input_queue.core := c;
    input_queue.tag := t;
    request_credit := request_credit - 1;
  end;
end;

ruleset e: entry_t do
  rule "bank offers a read to the AR queue"
    entry[e].valid & entry[e].phase = PHASE_AR_PENDING & miss_credit > 0
  ==>
  begin
    entry[e].phase := PHASE_AR_QUEUE;
    miss_credit := miss_credit - 1;
  end;
end;

ruleset e: entry_t do
  rule "top sends a fill"
    entry[e].valid & entry[e].phase = PHASE_FILL_READY & !fill_input.valid
  ==>
  begin
    entry[e].phase := PHASE_FILL_PIPE;
    fill_input.valid := true;
    fill_input.entry := e;
  end;
end;

-- A top queue entry and its credit are freed together, which only lets
-- credits come back sooner than the spine registers would.

ruleset c: core_t; t: tag_t do
  rule "top sends a hit response"
    request[c][t].state = REQUEST_RESPONSE_QUEUE
  ==>
  begin
    answer(c, t);
    response_credit := response_credit + 1;
  end;
end;

rule "request credit returns"
  credit_returning > 0
==>
begin
  credit_returning := credit_returning - 1;
  request_credit := request_credit + 1;
end;

ruleset e: entry_t do
  rule "read leaves the AR queue"
    entry[e].valid & entry[e].phase = PHASE_AR_QUEUE
  ==>
  begin
    entry[e].phase := PHASE_L2;
    miss_credit := miss_credit + 1;
  end;
end;

ruleset e: entry_t; failed: boolean do
  rule "L2 returns a line"
    entry[e].valid & entry[e].phase = PHASE_L2
  ==>
  begin
    entry[e].phase := PHASE_FILL_READY;
    entry[e].failed := failed;
  end;
end;

-- properties

invariant "line in one way"
  forall w: way_t do
    line_valid[w] & line_valid[other_way(w)]
    -> line_tag[w] != line_tag[other_way(w)]
  end;

invariant "valid way has a tag"
  forall w: way_t do
    line_valid[w] -> !isundefined(line_tag[w])
  end;

invariant "one open entry per line"
  forall e1: entry_t do
    forall e2: entry_t do
      (e1 != e2 & entry[e1].valid & entry[e2].valid
       & !entry[e1].closed & !entry[e2].closed)
      -> entry[e1].line != entry[e2].line
    end
  end;

invariant "held line resident and pinned"
  forall s: slot_t do
    forall l: line_t do
      held[s][l]
      -> exists w: way_t do
           line_valid[w] & line_tag[w] = l & pin[w][s]
         end
    end
  end;

invariant "response credits balance"
  response_credit + stage_reads() + reads_in(REQUEST_B3)
  + reads_in(REQUEST_RESPONSE_QUEUE) = rq_depth;

invariant "replay reservations balance"
  reserved = stage_reads() & reserved + replay_used() <= replay_depth;

invariant "request credits balance"
  request_credit + credit_returning + (input_queue.valid ? 1 : 0) = IQ_DEPTH;

invariant "merged read has one target field"
  forall c: core_t do
    forall t: tag_t do
      request[c][t].state = REQUEST_MERGED -> field_count(c, t) = 1
    end
  end;

invariant "target field belongs to a waiting read"
  forall e: entry_t do
    forall c: core_t do
      forall k: chunk_t do
        (entry[e].valid & entry[e].fields[c][k].valid)
        -> (request[c][entry[e].fields[c][k].tag].state = REQUEST_MERGED
            & request[c][entry[e].fields[c][k].tag].line = entry[e].line
            & request[c][entry[e].fields[c][k].tag].chunk = k)
      end
    end
  end;

invariant "replayed read queued once"
  forall c: core_t do
    forall t: tag_t do
      request[c][t].state = REQUEST_REPLAY
      -> exists r: replay_index_t do
           replay[r].valid & replay[r].core = c & replay[r].tag = t
         end
    end
  end;

ruleset c: core_t; t: tag_t do
  liveness "every accepted read is answered"
    request[c][t].state = REQUEST_IDLE;
end;
