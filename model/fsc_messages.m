-- ----------------------------------------------------------------------
-- fsc_messages.m
-- Miss, fetch, fill and update messages of one slice
-- ----------------------------------------------------------------------

const
  SETS                   : 2;
  BUCKETS                : 3;
  MISS_ENTRIES           : 2;
  VERSION_FIRST          : 14;
  VERSION_CHANGES        : 2;
  CHANGED_BUCKET         : 0;
  CORE_RESETS            : 2;

  -- Rules that a counterexample justifies, false reproduces it
  SOURCE_RESET_WITH_CORE : true;
  HEADER_AFTER_RESET     : true;
  COMMIT_BEFORE_UPDATE   : true;
  DROP_OLDER_UPDATE      : true;
  REFETCH_ON_ERROR       : true;
  ERROR_FILL_ANY_VERSION : true;

type
  set_t       : 0 .. SETS - 1;
  bucket_t    : 0 .. BUCKETS - 1;
  entry_t     : scalarset(MISS_ENTRIES);
  version_t   : 0 .. 15;
  changes_t   : 0 .. VERSION_CHANGES;
  slot_t      : 0 .. VERSION_CHANGES - 1;

  kind_t      : enum { FILL, UPDATE };
  framing_t   : enum { FRAME_HEADER, FRAME_BODY, FRAME_DISCARD };
  fetch_t     : enum { FETCH_IDLE, FETCH_TAKEN, FETCH_READ };

  message_t : record
    kind       : kind_t;
    bucket     : bucket_t;
    version    : version_t;
    entry      : entry_t;
    allocation : boolean;
  end;

  cache_set_t : record
    valid       : boolean;
    bucket      : bucket_t;
    version     : version_t;
    tag_version : version_t;
    damaged     : boolean;
  end;

  miss_entry_t : record
    pending    : boolean;
    bucket     : bucket_t;
    stale      : boolean;
    refetch    : boolean;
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
  cache        : array [set_t] of cache_set_t;
  entries      : array [entry_t] of miss_entry_t;
  framing      : framing_t;
  header       : message_t;

  -- Host table, fetch engine, update queue and fill source
  table        : array [bucket_t] of version_t;
  changes_left : changes_t;
  commit_owed  : boolean;
  fetches      : array [entry_t] of host_fetch_t;
  updates      : array [slot_t] of version_t;
  queued       : changes_t;
  cut          : boolean;
  sending      : message_t;

  -- Observers
  returned     : version_t;
  resets_left  : 0 .. CORE_RESETS;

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

function newer(a : version_t; b : version_t) : boolean;
begin
  return (a + 16 - b) % 16 >= 1 & (a + 16 - b) % 16 <= 7;
end;

-- Version with bit k inverted
function flip(version : version_t; k : 0 .. 3) : version_t;
var
  weight : 1 .. 8;
begin
  switch k
  case 0: weight := 1;
  case 1: weight := 2;
  case 2: weight := 4;
  else    weight := 8;
  end;
  if (version / weight) % 2 = 0 then
    return version + weight;
  end;
  return version - weight;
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

function fill_in_flight(entry : entry_t) : boolean;
begin
  return (cut & sending.kind = FILL & sending.entry = entry)
       | (framing = FRAME_BODY & header.kind = FILL & header.entry = entry);
end;

function quiescent() : boolean;
begin
  return queued = 0 & !cut & !commit_owed & framing = FRAME_HEADER
       & (forall e : entry_t do !entries[e].pending & fetches[e].state = FETCH_IDLE end);
end;

procedure free_entry(entry : entry_t);
begin
  entries[entry].pending := false;
  undefine entries[entry].bucket;
  undefine entries[entry].stale;
  undefine entries[entry].refetch;
  undefine entries[entry].fetch_sent;
end;

procedure allocate(entry : entry_t; bucket : bucket_t; refetch : boolean);
begin
  entries[entry].pending := true;
  entries[entry].bucket := bucket;
  entries[entry].stale := false;
  entries[entry].refetch := refetch;
  entries[entry].fetch_sent := false;
  entries[entry].allocation := !entries[entry].allocation;
end;

procedure clear_fetch(entry : entry_t);
begin
  fetches[entry].state := FETCH_IDLE;
  undefine fetches[entry].bucket;
  undefine fetches[entry].version;
  undefine fetches[entry].allocation;
end;

procedure queue_update(version : version_t);
begin
  updates[queued] := version;
  queued := queued + 1;
end;

procedure install(set : set_t; bucket : bucket_t; version : version_t);
begin
  assert !newer(version, table[bucket]) "installed version the host never had";
  cover "damaged rows rewritten" cache[set].valid & cache[set].damaged;
  cache[set].valid := true;
  cache[set].bucket := bucket;
  cache[set].version := version;
  cache[set].tag_version := version;
  cache[set].damaged := false;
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
   & ((ERROR_FILL_ANY_VERSION & entries[message.entry].refetch)
      | !(holds(set, message.bucket) & newer(cache[set].tag_version, message.version))) then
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

  if holds(set, message.bucket)
   & !(DROP_OLDER_UPDATE & newer(cache[set].tag_version, message.version)) then
    install(set, message.bucket, message.version);
    cover "update installed" true;
  elsif holds(set, message.bucket) then
    cover "update dropped as older than the set" true;
  else
    cover "update dropped over another bucket" cache[set].valid;
  end;
end;

-- The block acts on a message at its last beat
procedure take_beat(message : message_t; last : boolean);
begin
  switch framing
  case FRAME_DISCARD:
    if last then
      framing := FRAME_HEADER;
    end;
  case FRAME_HEADER:
    assert !last "message taken without its header";
    header := message;
    framing := FRAME_BODY;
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
-- Lookups
-- ----------------------------------------------------------------------

ruleset b : bucket_t do
  rule "lookup hits"
    holds(set_of(b), b) & !cache[set_of(b)].damaged
  ==>
  begin
    if b = CHANGED_BUCKET then
      assert isundefined(returned) | !newer(returned, cache[set_of(b)].version)
        "version returned for a key went backwards";
      returned := cache[set_of(b)].version;
    end;
  end;

  rule "lookup returns ERROR without a fetch"
    holds(set_of(b), b) & cache[set_of(b)].damaged
  & (!REFETCH_ON_ERROR | set_pending(set_of(b)))
  ==>
  begin
    cover "ERROR while the set has a pending entry" set_pending(set_of(b));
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
      allocate(e, b, false);
      cover "miss on a set holding another bucket" cache[set_of(b)].valid;
    end;

    rule "lookup returns ERROR and allocates"
      REFETCH_ON_ERROR & holds(set_of(b), b) & cache[set_of(b)].damaged
    & !set_pending(set_of(b)) & !entries[e].pending
    ==>
    begin
      allocate(e, b, true);
    end;
  end;
end;

-- A parity error in a data row of the set, or one version bit of its
-- way 0 tag inverted, found by the next lookup. Tags have no parity, so a
-- damaged tag fails only the rows' version check. Only bits that make the
-- tag read newer are inverted, because one that makes it read older lets
-- an older UPDATE in, which no rule of the block can catch.
ruleset s : set_t do
  rule "data row damaged"
    cache[s].valid & !cache[s].damaged
  ==>
  begin
    cache[s].damaged := true;
  end;

  ruleset k : 0 .. 3 do
    rule "tag version bit inverted"
      cache[s].valid & !cache[s].damaged
    & newer(flip(cache[s].version, k), cache[s].version)
    ==>
    begin
      cache[s].tag_version := flip(cache[s].version, k);
      cache[s].damaged := true;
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
end;

-- ----------------------------------------------------------------------
-- Software rule changes
-- ----------------------------------------------------------------------

-- Only bucket 0 changes. Buckets 1 and 2 supply the evictions and the
-- second fetch. Several changes can wait in the update queue at once.
rule "host commits and queues update"
  COMMIT_BEFORE_UPDATE & changes_left > 0
==>
begin
  table[CHANGED_BUCKET] := (table[CHANGED_BUCKET] + 1) % 16;
  changes_left := changes_left - 1;
  queue_update(table[CHANGED_BUCKET]);
end;

rule "host queues update before commit"
  !COMMIT_BEFORE_UPDATE & changes_left > 0 & !commit_owed
==>
begin
  changes_left := changes_left - 1;
  queue_update((table[CHANGED_BUCKET] + 1) % 16);
  commit_owed := true;
end;

rule "host commits after update"
  commit_owed
==>
begin
  table[CHANGED_BUCKET] := (table[CHANGED_BUCKET] + 1) % 16;
  commit_owed := false;
end;

-- ----------------------------------------------------------------------
-- Fill stream beats
-- ----------------------------------------------------------------------

-- A message is a header beat and a last beat. The source starts the
-- answer to any fetch that the host has read, or the oldest queued
-- UPDATE, so fills and updates interleave in any order.
ruleset e : entry_t do
  rule "fill header beat"
    !cut & fetches[e].state = FETCH_READ
  ==>
  begin
    sending.kind := FILL;
    sending.bucket := fetches[e].bucket;
    sending.version := fetches[e].version;
    sending.entry := e;
    sending.allocation := fetches[e].allocation;
    clear_fetch(e);
    cut := true;
    take_beat(sending, false);
  end;
end;

rule "update header beat"
  !cut & queued > 0
==>
begin
  sending.kind := UPDATE;
  sending.bucket := CHANGED_BUCKET;
  sending.version := updates[0];
  undefine sending.entry;
  undefine sending.allocation;
  for i : slot_t do
    if i + 1 < queued then
      updates[i] := updates[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine updates[queued];
  cut := true;
  take_beat(sending, false);
end;

rule "last beat"
  cut
==>
begin
  take_beat(sending, true);
  cut := false;
  undefine sending;
end;

-- ----------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------

-- The fetch engine and the fill source share rst_n. A message that the
-- source had begun is abandoned, and the host may keep or drop the
-- UPDATEs still queued.
ruleset keep : boolean do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    cover "reset with a fetch outstanding"
      exists e : entry_t do fetches[e].state != FETCH_IDLE end;
    cover "reset inside a message" cut;
    cover "reset with an update queued" keep & queued > 0;

    for s : set_t do
      undefine cache[s];
      cache[s].valid := false;
    end;
    for e : entry_t do
      free_entry(e);
      clear_fetch(e);
    end;

    if SOURCE_RESET_WITH_CORE then
      cut := false;
      undefine sending;
    end;
    if HEADER_AFTER_RESET then
      framing := FRAME_HEADER;
    else
      framing := FRAME_DISCARD;
    end;
    undefine header;

    if !keep then
      undefine updates;
      queued := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  for s : set_t do
    undefine cache[s];
    cache[s].valid := false;
  end;
  for e : entry_t do
    entries[e].allocation := false;
    free_entry(e);
    clear_fetch(e);
  end;
  framing := FRAME_HEADER;
  undefine header;

  for b : bucket_t do
    table[b] := VERSION_FIRST;
  end;
  changes_left := VERSION_CHANGES;
  commit_owed := false;
  undefine updates;
  queued := 0;
  cut := false;
  undefine sending;
  undefine returned;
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
    cache[s].valid -> !newer(cache[s].version, table[cache[s].bucket])
  end;

-- A damaged tag can make the set drop UPDATEs, which its refetch repairs
invariant "quiet cache holds the host version"
  quiescent() ->
    forall s : set_t do
      cache[s].valid ->
        (cache[s].tag_version = cache[s].version -> cache[s].version = table[cache[s].bucket])
    end;

-- A state that can still reach the reset is excused, because every state
-- that exists without a reset also exists after one taken at the start.
liveness "every miss entry is answered"
  resets_left > 0 | forall e : entry_t do !entries[e].pending end;

liveness "the fill stream drains"
  resets_left > 0 | quiescent();

liveness "damaged rows are rewritten"
  resets_left > 0 | forall s : set_t do !(cache[s].valid & cache[s].damaged) end;
