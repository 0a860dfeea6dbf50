-- ----------------------------------------------------------------------
-- fsc_pipeline.m
-- Slice lookup pipeline and fill writer, cycle by cycle
-- ----------------------------------------------------------------------

const
  QUEUE_DEPTH      : 2;
  RESULT_CREDITS   : 1;
  SETS             : 2;
  WAYS             : 4;
  MISS_ENTRIES     : 1;
  VERSION_LAST     : 1;

  -- Rule that a counterexample justifies, false reproduces it
  BLOCK_AT_STAGING : true;

  -- Writer timing of the RTL. False reads the tags in the cycle that
  -- sees the drain, so the decision comes one cycle earlier.
  READ_AFTER_DRAIN : true;

type
  pipe_t      : 0 .. 1;
  set_t       : 0 .. SETS - 1;
  way_t       : 0 .. WAYS - 1;
  entry_t     : 0 .. MISS_ENTRIES - 1;
  version_t   : 0 .. VERSION_LAST;
  depth_t     : 0 .. QUEUE_DEPTH;
  credit_t    : 0 .. RESULT_CREDITS;
  signature_t : 0 .. 2;

  bucket_t    : enum { BUCKET_A, BUCKET_B, BUCKET_C };
  key_t       : enum { KEY_NONE, KEY_A1, KEY_A2, KEY_B1, KEY_C1, KEY_C2 };
  kind_t      : enum { FILL, UPDATE };
  stage_t     : enum { STAGE_EMPTY, STAGE_LOOKUP, STAGE_DECIDE };
  phase_t     : enum { WRITER_IDLE, WRITER_STAGED, WRITER_DRAIN, WRITER_READ,
                       WRITER_DECIDE, WRITER_WRITE };
  fetch_t     : enum { FETCH_IDLE, FETCH_TAKEN, FETCH_READ };

  tag_t : record
    valid     : boolean;
    present   : boolean;
    version   : version_t;
    bucket    : bucket_t;
    signature : signature_t;
  end;

  row_t : record
    key       : key_t;
    version   : version_t;
    bucket    : bucket_t;
  end;

  request_t : record
    pipe      : pipe_t;
    key       : key_t;
  end;

  -- Tag read result carried with a lookup or with the writer
  view_t : record
    cached    : boolean;
    bucket    : bucket_t;
    version   : version_t;
    candidate : array [way_t] of boolean;
  end;

  s2_t : record
    stage     : stage_t;
    request   : request_t;
    set       : set_t;
    tied      : boolean;
    slot      : way_t;
    view      : view_t;
  end;

  s3_t : record
    valid     : boolean;
    request   : request_t;
    set       : set_t;
    last      : boolean;
    hit       : boolean;
    view      : view_t;
  end;

  miss_t : record
    valid     : boolean;
    bucket    : bucket_t;
  end;

  message_t : record
    kind       : kind_t;
    bucket     : bucket_t;
    version    : version_t;
    entry      : entry_t;
    allocation : boolean;
  end;

  writer_t : record
    phase      : phase_t;
    message    : message_t;
    set        : set_t;
    install    : boolean;
    row        : way_t;
  end;

  miss_entry_t : record
    pending    : boolean;
    bucket     : bucket_t;
    stale      : boolean;
    fetch_sent : boolean;
    allocation : boolean;
  end;

  host_fetch_t : record
    state      : fetch_t;
    bucket     : bucket_t;
    version    : version_t;
    allocation : boolean;
  end;

var
  -- Slice tables
  tags        : array [set_t] of array [way_t] of tag_t;
  rows        : array [set_t] of array [way_t] of row_t;
  tie         : array [set_t] of boolean;
  blocked     : array [set_t] of boolean;
  entries     : array [entry_t] of miss_entry_t;

  -- Slice pipeline
  queue       : array [0 .. QUEUE_DEPTH - 1] of request_t;
  queued      : depth_t;
  s2          : s2_t;
  s3          : s3_t;
  miss        : miss_t;
  writer      : writer_t;
  credits     : credit_t;
  held        : credit_t;

  -- Host
  table       : version_t;
  committed   : boolean;
  fetches     : array [entry_t] of host_fetch_t;

  -- Observers
  returned    : array [pipe_t] of version_t;

-- ----------------------------------------------------------------------
-- Host table contents
-- ----------------------------------------------------------------------

-- Buckets A and B share set 0, and bucket C is alone in set 1. Bucket A
-- changes, and its version 1 is tied, with A1 moved to way 1 behind A2.
-- Bucket C is always tied. A2 and C2 are never looked up.
function rule_key(bucket : bucket_t; version : version_t; way : way_t) : key_t;
begin
  switch bucket
  case BUCKET_A:
    if version = 0 & way = 0 then return KEY_A1; end;
    if version = 1 & way = 0 then return KEY_A2; end;
    if version = 1 & way = 1 then return KEY_A1; end;
  case BUCKET_B:
    if way = 0 then return KEY_B1; end;
  case BUCKET_C:
    if way = 0 then return KEY_C1; end;
    if way = 1 then return KEY_C2; end;
  end;
  return KEY_NONE;
end;

function signature_of(key : key_t) : signature_t;
begin
  switch key
  case KEY_B1: return 1;
  case KEY_C1: return 2;
  case KEY_C2: return 2;
  else return 0;
  end;
end;

function bucket_of(key : key_t) : bucket_t;
begin
  switch key
  case KEY_B1: return BUCKET_B;
  case KEY_C1: return BUCKET_C;
  case KEY_C2: return BUCKET_C;
  else return BUCKET_A;
  end;
end;

function set_of(bucket : bucket_t) : set_t;
begin
  if bucket = BUCKET_C then
    return 1;
  end;
  return 0;
end;

function tied_bucket(bucket : bucket_t; version : version_t) : boolean;
begin
  return exists w : way_t do
    exists v : way_t do
      w < v & rule_key(bucket, version, w) != KEY_NONE
    & rule_key(bucket, version, v) != KEY_NONE
    & signature_of(rule_key(bucket, version, w)) = signature_of(rule_key(bucket, version, v))
    end
  end;
end;

function newer(a : version_t; b : version_t) : boolean;
begin
  return (a + 16 - b) % 16 >= 1 & (a + 16 - b) % 16 <= 7;
end;

function holds_key(bucket : bucket_t; version : version_t; key : key_t) : boolean;
begin
  return exists w : way_t do rule_key(bucket, version, w) = key end;
end;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function tag_view(set : set_t; key : key_t) : view_t;
var
  view : view_t;
begin
  view.cached := tags[set][0].valid & tags[set][0].bucket = bucket_of(key);
  if view.cached then
    view.bucket := tags[set][0].bucket;
    view.version := tags[set][0].version;
    for w : way_t do
      view.candidate[w] := tags[set][w].present
                         & tags[set][w].signature = signature_of(key);
    end;
  else
    undefine view;
    view.cached := false;
  end;
  return view;
end;

function candidates(view : view_t) : 0 .. WAYS;
var
  count : 0 .. WAYS;
begin
  count := 0;
  if view.cached then
    for w : way_t do
      if view.candidate[w] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A tied lookup reads way k in its slot k, and an untied one reads its
-- only candidate. WAYS means that no row is read.
function slot_way(view : view_t; slot : way_t; tied : boolean) : 0 .. WAYS;
begin
  if !view.cached then
    return WAYS;
  end;
  if tied then
    if view.candidate[slot] then
      return slot;
    end;
    return WAYS;
  end;
  for w : way_t do
    if view.candidate[w] then
      return w;
    end;
  end;
  return WAYS;
end;

function writer_view(set : set_t; bucket : bucket_t) : view_t;
var
  view : view_t;
begin
  undefine view;
  view.cached := tags[set][0].valid & tags[set][0].bucket = bucket;
  if view.cached then
    view.bucket := bucket;
    view.version := tags[set][0].version;
  end;
  return view;
end;

function lookup_on_set(set : set_t) : boolean;
begin
  return (s2.stage = STAGE_LOOKUP & s2.set = set) | (s3.valid & s3.set = set);
end;

function set_pending(set : set_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].pending & set_of(entries[e].bucket) = set
  end;
end;

function empty_pipeline() : boolean;
begin
  return queued = 0 & s2.stage = STAGE_EMPTY & !s3.valid & writer.phase = WRITER_IDLE;
end;

procedure clear_s2();
begin
  undefine s2;
  s2.stage := STAGE_EMPTY;
end;

procedure clear_s3();
begin
  undefine s3;
  s3.valid := false;
end;

procedure clear_miss();
begin
  undefine miss;
  miss.valid := false;
end;

procedure free_entry(entry : entry_t);
begin
  entries[entry].pending := false;
  undefine entries[entry].bucket;
  undefine entries[entry].stale;
  undefine entries[entry].fetch_sent;
end;

procedure stage_message(message : message_t);
begin
  writer.phase := WRITER_STAGED;
  writer.message := message;
  writer.set := set_of(message.bucket);
end;

-- ----------------------------------------------------------------------
-- Writer decision at S2
-- ----------------------------------------------------------------------

procedure decide(view : view_t);
var
  message : message_t;
  entry   : entry_t;
  install : boolean;
begin
  message := writer.message;
  assert !(miss.valid & set_of(miss.bucket) = writer.set)
    "writer decided before the miss of its set was allocated";
  if message.kind = FILL then
    entry := message.entry;
    assert entries[entry].pending & entries[entry].allocation = message.allocation
      "fill answers a free or reused miss entry";
    install := !entries[entry].stale
             & !(view.cached & newer(view.version, message.version));
    cover "fill installed" install;
    cover "fill dropped as stale" entries[entry].stale;
    free_entry(entry);
  else
    for e : entry_t do
      if entries[e].pending & entries[e].bucket = message.bucket then
        entries[e].stale := true;
      end;
    end;
    install := view.cached & !newer(view.version, message.version);
    cover "update installed" install;
    cover "update dropped over another bucket" !view.cached & tags[writer.set][0].valid;
  end;

  if install then
    assert message.version <= table "installed version the host never had";
  end;
  writer.install := install;
end;

-- ----------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------

-- Each pipe can present one request a cycle from its S0 register. The
-- dispatcher holds one credit per free queue entry.
ruleset key0 : key_t; key1 : key_t do
  rule "clock"
    key0 != KEY_A2 & key0 != KEY_C2 & key1 != KEY_A2 & key1 != KEY_C2
  & queued + (key0 != KEY_NONE ? 1 : 0) + (key1 != KEY_NONE ? 1 : 0) <= QUEUE_DEPTH
  ==>
  var
    phase     : phase_t;
    next_s2   : s2_t;
    next_s3   : s3_t;
    next_miss : miss_t;
    request   : request_t;
    head      : request_t;
    way       : 0 .. WAYS;
    row       : row_t;
    reserved  : boolean;
    drained   : boolean;
    tag_write : boolean;
    unblock   : boolean;
    found     : boolean;
    free      : 0 .. MISS_ENTRIES;
  begin
    free := MISS_ENTRIES;
    phase := writer.phase;
    next_s2.stage := STAGE_EMPTY;
    next_s3.valid := false;
    next_miss.valid := false;
    tag_write := false;
    unblock := false;

    -- S0 into the request queue, pipe 0 first
    if key0 != KEY_NONE then
      queue[queued].pipe := 0;
      queue[queued].key := key0;
      queued := queued + 1;
    end;
    if key1 != KEY_NONE then
      queue[queued].pipe := 1;
      queue[queued].key := key1;
      queued := queued + 1;
    end;
    cover "both pipes in one cycle" key0 != KEY_NONE & key1 != KEY_NONE;

    -- S3 result, a miss into the miss register
    if s3.valid & s3.last then
      request := s3.request;
      if !s3.view.cached then
        next_miss.valid := true;
        next_miss.bucket := bucket_of(request.key);
      else
        assert s3.hit = holds_key(s3.view.bucket, s3.view.version, request.key)
          "result differs from the contents that were read";
        if request.key = KEY_A1 then
          assert isundefined(returned[request.pipe])
               | s3.view.version >= returned[request.pipe]
            "version returned for a key went backwards";
          returned[request.pipe] := s3.view.version;
        end;
      end;
      held := held + 1;
    end;

    -- Miss entries see the request a cycle after S3
    if miss.valid then
      if set_pending(set_of(miss.bucket)) then
        cover "second miss on a pending set" true;
      else
        for e : entry_t do
          if free = MISS_ENTRIES & !entries[e].pending then
            free := e;
          end;
        end;
        cover "miss with every entry pending" free = MISS_ENTRIES;
      end;
    end;

    -- S2 data read of a lookup, or the writer's decision
    switch s2.stage
    case STAGE_LOOKUP:
      way := slot_way(s2.view, s2.slot, s2.tied);
      found := false;
      if way < WAYS then
        row := rows[s2.set][way];
        assert !isundefined(row.version) & row.bucket = s2.view.bucket
             & row.version = s2.view.version
          "lookup read tag and data of different contents";
        found := row.key = s2.request.key;
      end;
      next_s3.valid := true;
      next_s3.request := s2.request;
      next_s3.set := s2.set;
      next_s3.view := s2.view;
      next_s3.last := !s2.tied | s2.slot = WAYS - 1;
      next_s3.hit := found | (s2.slot > 0 & s3.valid & s3.hit);
    case STAGE_DECIDE:
      decide(s2.view);
      if writer.install then
        writer.phase := WRITER_WRITE;
        writer.row := 0;
      else
        unblock := true;
      end;
    end;

    -- Allocation after the decision, which sees the entries of the cycle
    if free < MISS_ENTRIES then
      entries[free].pending := true;
      entries[free].bucket := miss.bucket;
      entries[free].stale := false;
      entries[free].fetch_sent := false;
      entries[free].allocation := !entries[free].allocation;
    end;

    -- Row writes while the writer holds S1
    if phase = WRITER_WRITE then
      assert !isundefined(writer.install) & writer.install
        "data written before the tag check decided";
      assert s2.stage != STAGE_LOOKUP "lookup and row write on the data port";
      rows[writer.set][writer.row].key := rule_key(writer.message.bucket,
                                                   writer.message.version, writer.row);
      rows[writer.set][writer.row].version := writer.message.version;
      rows[writer.set][writer.row].bucket := writer.message.bucket;
      if writer.row = WAYS - 1 then
        tag_write := true;
        unblock := true;
      else
        writer.row := writer.row + 1;
      end;
    end;

    -- Drain
    if phase = WRITER_DRAIN then
      drained := !lookup_on_set(writer.set);
      cover "writer waits for the drain" !drained;
      if drained then
        writer.phase := WRITER_READ;
        if !READ_AFTER_DRAIN then
          phase := WRITER_READ;
        end;
      end;
    end;

    -- S1: reserved slots of a tied lookup, then the writer, then the queue
    reserved := s2.stage = STAGE_LOOKUP & s2.tied & s2.slot < WAYS - 1;
    cover "writer waits for reserved slots" reserved & phase = WRITER_READ;

    if reserved then
      next_s2 := s2;
      next_s2.slot := s2.slot + 1;
    elsif phase = WRITER_READ then
      next_s2.stage := STAGE_DECIDE;
      next_s2.set := writer.set;
      next_s2.view := writer_view(writer.set, writer.message.bucket);
      writer.phase := WRITER_DECIDE;
    elsif phase != WRITER_DECIDE & phase != WRITER_WRITE & queued > 0 then
      head := queue[0];
      if blocked[set_of(bucket_of(head.key))] then
        cover "head waits on a blocked set" true;
      elsif credits > 0 then
        next_s2.stage := STAGE_LOOKUP;
        next_s2.request := head;
        next_s2.set := set_of(bucket_of(head.key));
        next_s2.tied := tie[next_s2.set];
        next_s2.slot := 0;
        next_s2.view := tag_view(next_s2.set, head.key);
        assert next_s2.tied | candidates(next_s2.view) <= 1
          "untied lookup found several candidates";
        cover "tied lookup" next_s2.tied;
        credits := credits - 1;
        for i : 0 .. QUEUE_DEPTH - 2 do
          if i + 1 < queued then
            queue[i] := queue[i + 1];
          end;
        end;
        queued := queued - 1;
        undefine queue[queued];
      end;
    end;

    -- Tags and tie flag in the last row slot
    if tag_write then
      for w : way_t do
        tags[writer.set][w].valid := true;
        tags[writer.set][w].present := rule_key(writer.message.bucket,
                                                writer.message.version, w) != KEY_NONE;
        tags[writer.set][w].version := writer.message.version;
        tags[writer.set][w].bucket := writer.message.bucket;
        tags[writer.set][w].signature := signature_of(rule_key(writer.message.bucket,
                                                               writer.message.version, w));
      end;
      tie[writer.set] := tied_bucket(writer.message.bucket, writer.message.version);
    end;

    -- Block after staging, unblock after the last row or a drop
    if phase = WRITER_STAGED then
      blocked[writer.set] := BLOCK_AT_STAGING;
      writer.phase := WRITER_DRAIN;
    end;
    if unblock then
      blocked[writer.set] := false;
      undefine writer;
      writer.phase := WRITER_IDLE;
    end;

    s2 := next_s2;
    s3 := next_s3;
    miss := next_miss;
  end;
end;

-- ----------------------------------------------------------------------
-- Result collector
-- ----------------------------------------------------------------------

rule "collector frees a result"
  held > 0
==>
begin
  held := held - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------

ruleset e : entry_t do
  rule "fetch sent"
    entries[e].pending & !entries[e].fetch_sent
  ==>
  begin
    assert fetches[e].state = FETCH_IDLE "second fetch with one tag";
    fetches[e].state := FETCH_TAKEN;
    fetches[e].bucket := entries[e].bucket;
    fetches[e].allocation := entries[e].allocation;
    entries[e].fetch_sent := true;
  end;

  rule "host reads bucket"
    fetches[e].state = FETCH_TAKEN
  ==>
  begin
    fetches[e].state := FETCH_READ;
    if fetches[e].bucket = BUCKET_A then
      fetches[e].version := table;
    else
      fetches[e].version := 0;
    end;
  end;

  rule "fill staged"
    fetches[e].state = FETCH_READ & writer.phase = WRITER_IDLE
  ==>
  var
    message : message_t;
  begin
    message.kind := FILL;
    message.bucket := fetches[e].bucket;
    message.version := fetches[e].version;
    message.entry := e;
    message.allocation := fetches[e].allocation;
    stage_message(message);
    undefine fetches[e];
    fetches[e].state := FETCH_IDLE;
  end;
end;

rule "host commits new version"
  !committed & table < VERSION_LAST
==>
begin
  table := table + 1;
  committed := true;
end;

rule "update staged"
  committed & writer.phase = WRITER_IDLE
==>
var
  message : message_t;
begin
  message.kind := UPDATE;
  message.bucket := BUCKET_A;
  message.version := table;
  undefine message.entry;
  undefine message.allocation;
  stage_message(message);
  committed := false;
end;

-- ----------------------------------------------------------------------
-- Start, after the sweep
-- ----------------------------------------------------------------------

startstate
begin
  for s : set_t do
    for w : way_t do
      undefine tags[s][w];
      tags[s][w].valid := false;
      undefine rows[s][w];
    end;
    tie[s] := false;
    blocked[s] := false;
  end;
  for e : entry_t do
    entries[e].allocation := false;
    free_entry(e);
    undefine fetches[e];
    fetches[e].state := FETCH_IDLE;
  end;
  undefine queue;
  queued := 0;
  clear_s2();
  clear_s3();
  clear_miss();
  undefine writer;
  writer.phase := WRITER_IDLE;
  credits := RESULT_CREDITS;
  held := 0;
  table := 0;
  committed := false;
  for p : pipe_t do
    undefine returned[p];
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "no lookup of the set is in flight once it is drained"
  (writer.phase = WRITER_READ | writer.phase = WRITER_DECIDE
 | writer.phase = WRITER_WRITE)
  -> !lookup_on_set(writer.set);

invariant "blocked set matches the writer"
  forall s : set_t do
    blocked[s] -> (writer.phase != WRITER_IDLE & writer.phase != WRITER_STAGED
                 & writer.set = s)
  end;

invariant "no miss entry is pending for a bucket that its set holds"
  forall e : entry_t do
    entries[e].pending
    -> !(tags[set_of(entries[e].bucket)][0].valid
       & tags[set_of(entries[e].bucket)][0].bucket = entries[e].bucket)
  end;

invariant "cached version is one the host has had"
  forall s : set_t do
    (tags[s][0].valid & tags[s][0].bucket = BUCKET_A) -> tags[s][0].version <= table
  end;

liveness "pipeline and writer drain"
  empty_pipeline();

liveness "every miss entry is answered"
  forall e : entry_t do !entries[e].pending end;
