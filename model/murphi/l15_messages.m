-- ============================================================================
-- l15_messages.m
-- Bank miss-status protocol at message level
-- ============================================================================

const
  CORE_COUNT:    2;
  TAG_COUNT:     2;
  LINE_COUNT:    3;
  CHUNK_COUNT:   2;
  WAY_COUNT:     2;
  ENTRY_COUNT:   2;
  SLOT_COUNT:    1;
  REPLAY_DEPTH:  1;
  READ_LIMIT:    3;

type
  core_t:    scalarset(CORE_COUNT);
  tag_t:     scalarset(TAG_COUNT);
  line_t:    scalarset(LINE_COUNT);
  chunk_t:   scalarset(CHUNK_COUNT);
  way_t:     scalarset(WAY_COUNT);
  entry_t:   scalarset(ENTRY_COUNT);
  slot_t:    scalarset(SLOT_COUNT);
  replay_t:  0 .. REPLAY_DEPTH - 1;
  version_t: 0 .. 1;

  request_state_t: enum {
    REQUEST_IDLE,
    REQUEST_SENT,
    REQUEST_REPLAY,
    REQUEST_MERGED
  };

  request_t: record
    state:  request_state_t;
    line:   line_t;
    chunk:  chunk_t;
    slot:   slot_t;
    oldest: version_t;
  end;

  field_t: record
    valid: boolean;
    tag:   tag_t;
    slot:  slot_t;
  end;

  entry_record_t: record
    valid:      boolean;
    line:       line_t;
    ar_pending: boolean;
    noalloc:    boolean;
    closed:     boolean;
    fields:     array [core_t] of array [chunk_t] of field_t;
  end;

  data_t: record
    line:    line_t;
    version: version_t;
  end;

  fill_message_t: record
    valid:   boolean;
    version: version_t;
    failed:  boolean;
  end;

  replay_record_t: record
    valid:    boolean;
    core:     core_t;
    tag:      tag_t;
    eligible: boolean;
  end;

var
  -- cores
  request: array [core_t] of array [tag_t] of request_t;

  -- bank line state
  enable:     boolean;
  line_valid: array [way_t] of boolean;
  line_tag:   array [way_t] of line_t;
  pin:        array [way_t] of array [slot_t] of boolean;
  lru_way:    way_t;
  line_data:  array [way_t] of data_t;

  -- bank miss path
  entry:      array [entry_t] of entry_record_t;
  replay:     array [replay_t] of replay_record_t;

  -- L2
  fill_channel: array [entry_t] of fill_message_t;
  l2_version:   array [line_t] of version_t;
  l2_written:   boolean;

  -- checks only
  invalidated_version: array [line_t] of version_t;
  held:                array [slot_t] of array [line_t] of boolean;

-- functions

function replay_count(): 0 .. REPLAY_DEPTH;
var
  count: 0 .. REPLAY_DEPTH;
begin
  count := 0;
  for r: replay_t do
    if replay[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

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

function way_pinned(w: way_t): boolean;
begin
  return exists s: slot_t do pin[w][s] end;
end;

-- The free entry and the victim way come in as rule parameters rather than
-- by index order, so that symmetry reduction stays sound.

function spare_choice(spare: entry_t): boolean;
begin
  return !entry[spare].valid | forall e: entry_t do entry[e].valid end;
end;

function victim_exists(): boolean;
begin
  return exists w: way_t do !line_valid[w] | !way_pinned(w) end;
end;

function victim_choice(w: way_t): boolean;
begin
  if exists x: way_t do !line_valid[x] end then
    return !line_valid[w];
  elsif !way_pinned(lru_way) then
    return w = lru_way;
  elsif victim_exists() then
    return !way_pinned(w);
  else
    return w = lru_way;
  end;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure clear_way(w: way_t);
begin
  line_valid[w] := false;
  undefine line_tag[w];
  undefine line_data[w];
end;

-- The core checks a response as it is sent, because no bank rule depends
-- on when the core takes it.

procedure send_response(c: core_t; t: tag_t; l: line_t; k: chunk_t;
                        v: version_t; failed: boolean);
begin
  assert request[c][t].state != REQUEST_IDLE "response to a request not sent";
  assert l = request[c][t].line "response for another line";
  assert k = request[c][t].chunk "response for another chunk";
  if !failed then
    assert v >= request[c][t].oldest "data older than an invalidate before the request";
    assert v <= l2_version[l] "data newer than L2";
    cover "new data after an invalidate" request[c][t].oldest = 1;
    cover "old data before an invalidate" v < l2_version[l];
  end;
  undefine request[c][t];
  request[c][t].state := REQUEST_IDLE;
end;

procedure invalidate_bank();
begin
  for w: way_t do
    clear_way(w);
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
  for l: line_t do
    invalidated_version[l] := l2_version[l];
    for s: slot_t do
      held[s][l] := false;
    end;
  end;
end;

procedure enqueue_replay(c: core_t; t: tag_t);
var
  placed: boolean;
begin
  assert replay_count() < REPLAY_DEPTH "replay queue overflow";
  placed := false;
  for r: replay_t do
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

-- tag lookup and miss-status decision

procedure lookup(c: core_t; t: tag_t; spare: entry_t);
var
  l:       line_t;
  k:       chunk_t;
  s:       slot_t;
  hit:     boolean;
  way:     way_t;
  matched: boolean;
  match:   entry_t;
  free:    boolean;
begin
  l := request[c][t].line;
  k := request[c][t].chunk;
  s := request[c][t].slot;

  -- tag compare
  hit := false;
  if enable then
    for w: way_t do
      if line_valid[w] & line_tag[w] = l then
        hit := true;
        way := w;
      end;
    end;
  end;

  if hit then
    assert !isundefined(line_data[way].line) "hit on a way without data";
    assert line_data[way].line = l "hit data belongs to another line";
    pin[way][s] := true;
    lru_way := other_way(way);
    held[s][l] := true;
    send_response(c, t, l, k, line_data[way].version, false);
    return;
  end;

  -- miss-status match
  matched := false;
  free := false;
  for e: entry_t do
    if entry[e].valid then
      if !entry[e].closed & entry[e].line = l then
        matched := true;
        match := e;
      end;
    else
      free := true;
    end;
  end;

  if matched then
    if entry[match].fields[c][k].valid then
      cover "replay on a taken field" true;
      enqueue_replay(c, t);
    else
      cover "merge from another core"
        exists c2: core_t do
          c2 != c & exists k2: chunk_t do entry[match].fields[c2][k2].valid end
        end;
      cover "merge of a second chunk"
        exists k2: chunk_t do entry[match].fields[c][k2].valid end;
      entry[match].fields[c][k].valid := true;
      entry[match].fields[c][k].tag := t;
      entry[match].fields[c][k].slot := s;
      request[c][t].state := REQUEST_MERGED;
    end;
  elsif free then
    assert !entry[spare].valid "allocation into a busy entry";
    entry[spare].valid := true;
    entry[spare].line := l;
    entry[spare].ar_pending := true;
    entry[spare].noalloc := !enable;
    entry[spare].closed := false;
    for c2: core_t do
      for k2: chunk_t do
        entry[spare].fields[c2][k2].valid := false;
      end;
    end;
    entry[spare].fields[c][k].valid := true;
    entry[spare].fields[c][k].tag := t;
    entry[spare].fields[c][k].slot := s;
    request[c][t].state := REQUEST_MERGED;
  else
    cover "replay on a full table" true;
    enqueue_replay(c, t);
  end;
end;

-- reset

startstate "reset"
begin
  for c: core_t do
    for t: tag_t do
      undefine request[c][t];
      request[c][t].state := REQUEST_IDLE;
    end;
  end;

  enable := true;
  for w: way_t do
    clear_way(w);
    for s: slot_t do
      pin[w][s] := false;
    end;
    lru_way := w;
  end;

  for e: entry_t do
    clear_entry(e);
    undefine fill_channel[e];
    fill_channel[e].valid := false;
  end;

  for r: replay_t do
    undefine replay[r];
    replay[r].valid := false;
  end;

  l2_written := false;
  for l: line_t do
    l2_version[l] := 0;
    invalidated_version[l] := 0;
    for s: slot_t do
      held[s][l] := false;
    end;
  end;
end;

-- cores and bank request side

-- A read is looked up as it is accepted, which gives it the strictest data
-- age. The reservation rule holds the read back while the replay queue is
-- full.

ruleset c: core_t; t: tag_t; l: line_t; k: chunk_t; s: slot_t; spare: entry_t do
  rule "core sends a read"
    request[c][t].state = REQUEST_IDLE
    & open_reads() < READ_LIMIT
    & replay_count() < REPLAY_DEPTH
    & spare_choice(spare)
  ==>
  begin
    request[c][t].state := REQUEST_SENT;
    request[c][t].line := l;
    request[c][t].chunk := k;
    request[c][t].slot := s;
    request[c][t].oldest := invalidated_version[l];
    lookup(c, t, spare);
  end;
end;

ruleset r: replay_t; spare: entry_t do
  rule "bank reissues a replay"
    replay[r].valid & replay[r].eligible
    & spare_choice(spare)
  ==>
  var
    c: core_t;
    t: tag_t;
  begin
    c := replay[r].core;
    t := replay[r].tag;
    assert request[c][t].state = REQUEST_REPLAY "replay of a request not replayed";
    undefine replay[r];
    replay[r].valid := false;
    cover "replay reissued" true;
    lookup(c, t, spare);
  end;
end;

-- The read and its answer are one step, because no bank rule looks at a
-- read that L2 holds. L2 answers in any order.

ruleset e: entry_t; failed: boolean do
  rule "L2 answers a read"
    entry[e].valid & entry[e].ar_pending
  ==>
  begin
    assert !fill_channel[e].valid "read id still in use";
    entry[e].ar_pending := false;
    fill_channel[e].valid := true;
    if failed then
      undefine fill_channel[e].version;
    else
      fill_channel[e].version := l2_version[entry[e].line];
    end;
    fill_channel[e].failed := failed;
  end;
end;

ruleset l: line_t do
  rule "test writes L2"
    !l2_written
  ==>
  begin
    l2_written := true;
    l2_version[l] := 1;
  end;
end;

-- bank fill side

-- B1 and B2 of a fill run as one rule. Only an invalidate can change what
-- B2 does, so the rule can place one between them. Draw done and enable
-- changes commute with B2, since no target slot can be done and B2 does
-- not read the enable.

ruleset e: entry_t; victim: way_t; between: boolean do
  rule "fill"
    fill_channel[e].valid & victim_choice(victim)
  ==>
  var
    l:         line_t;
    installed: boolean;
    resident:  boolean;
    failed:    boolean;
    v:         version_t;
    t:         tag_t;
    s:         slot_t;
  begin
    assert entry[e].valid & !entry[e].ar_pending "fill for an entry without a read";
    l := entry[e].line;
    failed := fill_channel[e].failed;
    v := 0;
    if !failed then
      v := fill_channel[e].version;
    end;
    installed := victim_exists() & enable & !entry[e].noalloc
                 & !entry[e].closed & !failed;
    cover "fill into a closed entry" entry[e].closed;
    cover "fill of a disabled entry" entry[e].noalloc & !entry[e].closed;
    cover "fill with an error" failed;
    cover "fill with every way pinned" !victim_exists();
    cover "fill evicts a line" installed & line_valid[victim];
    undefine fill_channel[e];
    fill_channel[e].valid := false;

    -- B1 tag write
    if installed then
      if line_valid[victim] then
        assert !way_pinned(victim) "pinned line evicted";
      end;
      line_valid[victim] := true;
      line_tag[victim] := l;
      undefine line_data[victim];
      for s2: slot_t do
        pin[victim][s2] := false;
      end;
    end;

    if between then
      cover "invalidate between B1 and B2" installed;
      invalidate_bank();
    end;

    -- B2 data write, skipped when an invalidate came between
    resident := installed;
    if resident then
      resident := line_valid[victim];
    end;
    if resident then
      line_data[victim].line := l;
      line_data[victim].version := v;
    end;

    -- targets
    for c: core_t do
      for k: chunk_t do
        if entry[e].fields[c][k].valid then
          t := entry[e].fields[c][k].tag;
          s := entry[e].fields[c][k].slot;
          assert request[c][t].state = REQUEST_MERGED "target not waiting on a fill";
          if resident then
            pin[victim][s] := true;
            held[s][l] := true;
          end;
          send_response(c, t, l, k, v, failed);
        end;
      end;
    end;

    -- retire
    clear_entry(e);
    for r: replay_t do
      if replay[r].valid then
        replay[r].eligible := true;
      end;
    end;
  end;
end;

-- control

rule "disable"
  enable
==>
begin
  enable := false;
  for e: entry_t do
    if entry[e].valid then
      entry[e].noalloc := true;
    end;
  end;
end;

rule "enable"
  !enable
==>
begin
  enable := true;
end;

rule "invalidate"
  true
==>
begin
  invalidate_bank();
end;

ruleset s: slot_t do
  rule "draw done"
    forall c: core_t do
      forall t: tag_t do
        request[c][t].state = REQUEST_IDLE | request[c][t].slot != s
      end
    end
  ==>
  begin
    for w: way_t do
      pin[w][s] := false;
    end;
    for l: line_t do
      held[s][l] := false;
    end;
  end;
end;

-- properties

invariant "line in one way"
  forall w: way_t do
    line_valid[w] & line_valid[other_way(w)]
    -> line_tag[w] != line_tag[other_way(w)]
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

invariant "resident data matches tag"
  forall w: way_t do
    line_valid[w] -> line_data[w].line = line_tag[w]
  end;

invariant "merged request has one target field"
  forall c: core_t do
    forall t: tag_t do
      request[c][t].state = REQUEST_MERGED -> field_count(c, t) = 1
    end
  end;

invariant "target field belongs to a waiting request"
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

invariant "replayed request queued once"
  forall c: core_t do
    forall t: tag_t do
      request[c][t].state = REQUEST_REPLAY
      -> exists r: replay_t do
           replay[r].valid & replay[r].core = c & replay[r].tag = t
         end
    end
  end;

cover "replay queue full with a read waiting"
  replay_count() = REPLAY_DEPTH
  & exists c: core_t do
      exists t: tag_t do request[c][t].state = REQUEST_MERGED end
    end;

liveness "every accepted request is answered"
  forall c: core_t do
    forall t: tag_t do
      request[c][t].state = REQUEST_IDLE
    end
  end;
