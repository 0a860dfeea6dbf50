-- ----------------------------------------------------------------------
-- fsc_messages.m
-- Miss, fetch, fill and update messages of one slice
-- ----------------------------------------------------------------------

const
  SETS                   : 2;
  BUCKETS                : 3;
  MISS_ENTRIES           : 2;
  VERSION_LAST           : 2;
  CHANGED_BUCKET         : 0;
  SOURCE_DEPTH           : 3;
  CORE_RESETS            : 2;

  -- Rules that a counterexample justifies, false reproduces it
  FLUSH_BEAT_AFTER_RESET : true;
  COMMIT_BEFORE_UPDATE   : true;

type
  set_t       : 0 .. SETS - 1;
  bucket_t    : 0 .. BUCKETS - 1;
  entry_t     : scalarset(MISS_ENTRIES);
  version_t   : 0 .. VERSION_LAST;
  depth_t     : 0 .. SOURCE_DEPTH;
  slot_t      : 0 .. SOURCE_DEPTH - 1;

  kind_t      : enum { FILL, UPDATE, FLUSH };
  framing_t   : enum { FRAME_HEADER, FRAME_BODY, FRAME_DISCARD };
  fetch_t     : enum { FETCH_IDLE, FETCH_TAKEN, FETCH_READ };
  change_t    : enum { CHANGE_NONE, CHANGE_COMMITTED, CHANGE_SENT };

  message_t : record
    kind       : kind_t;
    bucket     : bucket_t;
    version    : version_t;
    entry      : entry_t;
    allocation : boolean;
  end;

  cache_set_t : record
    valid      : boolean;
    bucket     : bucket_t;
    version    : version_t;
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
  -- Slice
  cache       : array [set_t] of cache_set_t;
  entries     : array [entry_t] of miss_entry_t;
  framing     : framing_t;
  header      : message_t;

  -- Host table, fetch engine and fill source
  table       : array [bucket_t] of version_t;
  change      : change_t;
  fetches     : array [entry_t] of host_fetch_t;
  source      : array [slot_t] of message_t;
  queued      : depth_t;
  cut         : boolean;
  flush_owed  : boolean;

  -- Observers
  returned    : version_t;
  resets_left : 0 .. CORE_RESETS;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

-- Buckets 0 and 1 share set 0, and bucket 2 is alone in set 1
function set_of(bucket : bucket_t) : set_t;
begin
  if bucket < 2 then
    return 0;
  end;
  return 1;
end;

function holds(set : set_t; bucket : bucket_t) : boolean;
begin
  return cache[set].valid & cache[set].bucket = bucket;
end;

function set_pending(set : set_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].pending & set_of(entries[e].bucket) = set
  end;
end;

-- The front message is left out once its header has gone, because the
-- block then holds that header or is discarding the message.
function fill_in_flight(entry : entry_t) : boolean;
begin
  return (exists i : slot_t do
            i < queued & !(i = 0 & cut)
          & source[i].kind = FILL & source[i].entry = entry
          end)
       | (framing = FRAME_BODY & header.kind = FILL & header.entry = entry);
end;

function quiescent() : boolean;
begin
  return queued = 0 & !cut & !flush_owed & framing = FRAME_HEADER
       & (forall e : entry_t do !entries[e].pending & fetches[e].state = FETCH_IDLE end)
       & change = CHANGE_NONE;
end;

procedure free_entry(entry : entry_t);
begin
  entries[entry].pending := false;
  undefine entries[entry].bucket;
  undefine entries[entry].stale;
  undefine entries[entry].fetch_sent;
end;

procedure push(message : message_t);
begin
  source[queued] := message;
  queued := queued + 1;
end;

procedure pop();
begin
  for i : slot_t do
    if i + 1 < queued then
      source[i] := source[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine source[queued];
end;

procedure install(set : set_t; bucket : bucket_t; version : version_t);
begin
  assert version <= table[bucket] "installed version the host never had";
  cache[set].valid := true;
  cache[set].bucket := bucket;
  cache[set].version := version;
end;

-- ----------------------------------------------------------------------
-- Message effect at the last beat
-- ----------------------------------------------------------------------

procedure take_fill(message : message_t);
var
  set : set_t;
begin
  set := set_of(message.bucket);
  assert entries[message.entry].pending
       & entries[message.entry].allocation = message.allocation
         "fill answers a free or reused miss entry";

  if !entries[message.entry].stale
   & !(holds(set, message.bucket) & cache[set].version > message.version) then
    install(set, message.bucket, message.version);
    cover "fill installed" true;
  else
    cover "fill dropped as stale" entries[message.entry].stale;
  end;

  free_entry(message.entry);
end;

procedure take_update(message : message_t);
var
  set : set_t;
begin
  set := set_of(message.bucket);
  for e : entry_t do
    if entries[e].pending & entries[e].bucket = message.bucket then
      entries[e].stale := true;
      cover "update marks a miss entry stale" true;
    end;
  end;

  if holds(set, message.bucket) then
    install(set, message.bucket, message.version);
    cover "update installed" true;
  else
    cover "update dropped over another bucket" cache[set].valid;
  end;
end;

-- ----------------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------------

ruleset b : bucket_t do
  rule "lookup hits"
    holds(set_of(b), b)
  ==>
  begin
    if b = CHANGED_BUCKET then
      assert isundefined(returned) | cache[set_of(b)].version >= returned
        "version returned for a key went backwards";
      returned := cache[set_of(b)].version;
    end;
  end;

  rule "lookup misses on a pending set"
    !holds(set_of(b), b) & set_pending(set_of(b))
  ==>
  begin
    cover "second miss on a pending set" true;
  end;

  ruleset e : entry_t do
    rule "lookup misses and allocates"
      !holds(set_of(b), b) & !set_pending(set_of(b)) & !entries[e].pending
    ==>
    begin
      entries[e].pending := true;
      entries[e].bucket := b;
      entries[e].stale := false;
      entries[e].fetch_sent := false;
      entries[e].allocation := !entries[e].allocation;
      cover "miss on a set holding another bucket" cache[set_of(b)].valid;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Fetches and the host fetch engine
-- ----------------------------------------------------------------------

ruleset e : entry_t do
  rule "fetch sent"
    entries[e].pending & !entries[e].fetch_sent
  ==>
  begin
    assert fetches[e].state = FETCH_IDLE & !fill_in_flight(e) "second fetch with one tag";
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
    fetches[e].version := table[fetches[e].bucket];
  end;

  rule "host answers fetch"
    fetches[e].state = FETCH_READ & queued < SOURCE_DEPTH
  ==>
  var
    message : message_t;
  begin
    message.kind := FILL;
    message.bucket := fetches[e].bucket;
    message.version := fetches[e].version;
    message.entry := e;
    message.allocation := fetches[e].allocation;
    push(message);
    fetches[e].state := FETCH_IDLE;
    undefine fetches[e].bucket;
    undefine fetches[e].version;
    undefine fetches[e].allocation;
  end;
end;

-- ----------------------------------------------------------------------
-- Software rule changes
-- ----------------------------------------------------------------------

-- Only bucket 0 changes. Buckets 1 and 2 supply the evictions and the
-- second fetch.
rule "host commits new version"
  change = CHANGE_NONE & table[CHANGED_BUCKET] < VERSION_LAST
==>
begin
  table[CHANGED_BUCKET] := table[CHANGED_BUCKET] + 1;
  change := CHANGE_COMMITTED;
end;

rule "host sends update"
  change = CHANGE_COMMITTED & queued < SOURCE_DEPTH
==>
var
  message : message_t;
begin
  message.kind := UPDATE;
  message.bucket := CHANGED_BUCKET;
  message.version := table[CHANGED_BUCKET];
  undefine message.entry;
  undefine message.allocation;
  push(message);
  change := CHANGE_NONE;
end;

rule "host sends update before commit"
  !COMMIT_BEFORE_UPDATE & change = CHANGE_NONE
& table[CHANGED_BUCKET] < VERSION_LAST & queued < SOURCE_DEPTH
==>
var
  message : message_t;
begin
  message.kind := UPDATE;
  message.bucket := CHANGED_BUCKET;
  message.version := table[CHANGED_BUCKET] + 1;
  undefine message.entry;
  undefine message.allocation;
  push(message);
  change := CHANGE_SENT;
end;

rule "host commits after update"
  change = CHANGE_SENT
==>
begin
  table[CHANGED_BUCKET] := table[CHANGED_BUCKET] + 1;
  change := CHANGE_NONE;
end;

-- ----------------------------------------------------------------------
-- Fill stream beats
-- ----------------------------------------------------------------------

-- A message is a header beat and a last beat. The flush beat is a lone
-- beat with host_fill_last high.
rule "fill beat"
  cut | flush_owed | queued > 0
==>
var
  last    : boolean;
  message : message_t;
begin
  if cut then
    last := true;
    message := source[0];
    pop();
    cut := false;
  elsif flush_owed then
    last := true;
    message.kind := FLUSH;
    undefine message.bucket;
    undefine message.version;
    undefine message.entry;
    undefine message.allocation;
    flush_owed := false;
  else
    last := false;
    message := source[0];
    cut := true;
  end;

  switch framing
  case FRAME_DISCARD:
    cover "beat discarded after reset" true;
    if last then
      framing := FRAME_HEADER;
    end;
  case FRAME_HEADER:
    if last then
      assert message.kind = FLUSH "message taken without its header";
      cover "flush beat dropped as a one-beat message" true;
    else
      header := message;
      framing := FRAME_BODY;
    end;
  case FRAME_BODY:
    assert last "header taken as a rule beat";
    if header.kind = FILL then
      take_fill(header);
    else
      take_update(header);
    end;
    framing := FRAME_HEADER;
    undefine header;
  end;
end;

-- ----------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------

-- The fetch engine shares rst_n, so it abandons its fetches and every
-- FILL that it has queued but not started. The source itself is not
-- reset and finishes a message that it has started.
rule "core reset"
  resets_left > 0
==>
var
  kept : depth_t;
begin
  resets_left := resets_left - 1;
  cover "reset with a fetch outstanding"
    exists e : entry_t do fetches[e].state != FETCH_IDLE end;
  cover "reset inside a message" cut;

  for s : set_t do
    cache[s].valid := false;
    undefine cache[s].bucket;
    undefine cache[s].version;
  end;
  for e : entry_t do
    free_entry(e);
    fetches[e].state := FETCH_IDLE;
    undefine fetches[e].bucket;
    undefine fetches[e].version;
    undefine fetches[e].allocation;
  end;
  framing := FRAME_DISCARD;
  undefine header;

  kept := 0;
  for i : slot_t do
    if i < queued then
      if (i = 0 & cut) | source[i].kind = UPDATE then
        source[kept] := source[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i >= kept then
      undefine source[i];
    end;
  end;
  queued := kept;
  flush_owed := FLUSH_BEAT_AFTER_RESET;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  for s : set_t do
    cache[s].valid := false;
    undefine cache[s].bucket;
    undefine cache[s].version;
  end;
  for e : entry_t do
    entries[e].allocation := false;
    free_entry(e);
    fetches[e].state := FETCH_IDLE;
    undefine fetches[e].bucket;
    undefine fetches[e].version;
    undefine fetches[e].allocation;
  end;
  framing := FRAME_HEADER;
  undefine header;

  for b : bucket_t do
    table[b] := 0;
  end;
  change := CHANGE_NONE;
  undefine returned;
  undefine source;
  queued := 0;
  cut := false;
  flush_owed := false;
  resets_left := CORE_RESETS;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "one pending miss entry per set"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entries[e].pending & entries[f].pending)
      -> set_of(entries[e].bucket) != set_of(entries[f].bucket)
    end
  end;

invariant "cached version is one the host has had"
  forall s : set_t do
    cache[s].valid -> cache[s].version <= table[cache[s].bucket]
  end;

invariant "quiet cache holds the host version"
  quiescent() ->
    forall s : set_t do
      cache[s].valid -> cache[s].version = table[cache[s].bucket]
    end;

-- A state that can still reach the reset is excused, because every state
-- that exists without a reset also exists after one taken at the start.
liveness "every miss entry is answered"
  resets_left > 0 | forall e : entry_t do !entries[e].pending end;

liveness "the fill stream drains"
  resets_left > 0 | quiescent();
