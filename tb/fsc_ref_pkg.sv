// ----------------------------------------------------------------------
// fsc_ref_pkg.sv
// Reference model of the rule cache
// ----------------------------------------------------------------------

package fsc_ref_pkg;

  // ====================================================================
  // Sizes and codes
  // ====================================================================

  localparam int SLICES       = 8;
  localparam int SETS         = 64;
  localparam int WAYS         = 4;
  localparam int MISS_ENTRIES = 4;
  localparam int RSS_ENTRIES  = 16;
  localparam int KEY_BITS     = 304;
  localparam int BEAT_BITS    = 256;
  localparam int BEATS        = 6;
  localparam int RECORD_BITS  = 320;
  localparam int SETTLE       = 32;

  localparam logic [1:0] HIT     = 2'd0;
  localparam logic [1:0] NO_RULE = 2'd1;
  localparam logic [1:0] MISS    = 2'd2;
  localparam logic [1:0] ERROR   = 2'd3;

  localparam logic [7:0] TYPE_FILL   = 8'h01;
  localparam logic [7:0] TYPE_UPDATE = 8'h02;

  localparam logic [31:0] NEVER = 32'hFFFF_FFFF;

  // Slack on the processing time of a prefetch, which returns nothing
  localparam logic [31:0] PREFETCH_BOUND = 32'd4096;

  // An APB transfer cut by presetn can still act this many cycles later
  localparam logic [31:0] ABANDON_SLACK = 32'd64;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BASE_LO     = 12'h00C;
  localparam logic [11:0] ADDR_BASE_HI     = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h020;
  localparam logic [11:0] ADDR_RSS         = 12'h400;
  localparam logic [31:0] ID_VALUE         = 32'h4653_4301;

  localparam int COUNTERS      = 8;
  localparam int COUNT_LOOKUP  = 0;
  localparam int COUNT_HIT     = 1;
  localparam int COUNT_NO_RULE = 2;
  localparam int COUNT_MISS    = 3;
  localparam int COUNT_ERROR   = 4;
  localparam int COUNT_FETCH   = 5;
  localparam int COUNT_MESSAGE = 6;
  localparam int COUNT_FRAME   = 7;

  // Register value histories
  localparam int VALUE_CTRL    = 0;
  localparam int VALUE_BASE_LO = 1;
  localparam int VALUE_BASE_HI = 2;
  localparam int VALUE_RSS     = 3;

  // Padded to a power of two. Verilator 5.046 loses a push onto a queue
  // reached through a variable index into an array of other lengths.
  localparam int VALUES        = 256;

  // Bounds while one pipe floods a slice
  localparam int  FLOOD_WAIT    = 32;
  localparam int  FLOOD_LATENCY = 48;
  localparam real FLOOD_RATE    = 0.8;
  localparam int  FLOOD_SKIP    = 500;
  localparam int  FLOOD_SPAN    = 2000;

  // ====================================================================
  // Types
  // ====================================================================

  typedef logic [KEY_BITS-1:0]              key_t;
  typedef logic [BEATS-1:0][BEAT_BITS-1:0]  message_t;

  // Contents of one set, and also one host-table bucket. Versions are kept
  // whole here and reduced to four bits only in messages. A flipped tag
  // version bit is kept apart from the version, since the rows keep theirs.
  typedef struct packed {
    logic             valid;
    logic [18:0]      bucket;
    logic [31:0]      version;
    logic [3:0]       present;
    logic [3:0][11:0] signature;
    logic [3:0][31:0] key_id;
    logic [3:0][11:0] queue;
    logic             parity_bad;
    logic [3:0][3:0]  tag_flip;
  } contents_t;

  // Set contents after one message. A message whose outcome the model
  // cannot decide leaves several choices.
  typedef struct packed {
    logic [2:0]       count;
    contents_t [3:0]  choice;
    logic [31:0]      effect;
    logic [31:0]      deadline;
  } history_t;

  typedef struct packed {
    logic        pending;
    logic [18:0] bucket;
    logic [31:0] fetched;
    logic [1:0]  stale;
    logic [1:0]  refetch;
    logic [31:0] earliest_allocation;
  } entry_t;

  typedef struct packed {
    logic [18:0] bucket;
    logic [31:0] serial;
    logic [31:0] deadline;
  } update_t;

  typedef struct packed {
    logic [18:0] bucket;
    logic [31:0] accepted;
    logic [31:0] resolved;
    logic [15:0] handle;
    logic        pipe;
  } access_t;

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] start;
    logic [31:0] complete;
  } value_t;

  // Stale flag of an entry, and whether an ERROR allocated it
  localparam logic [1:0] STALE_NO        = 2'd0;
  localparam logic [1:0] STALE_YES       = 2'd1;
  localparam logic [1:0] STALE_UNKNOWN   = 2'd2;
  localparam logic [1:0] REFETCH_NO      = 2'd0;
  localparam logic [1:0] REFETCH_YES     = 2'd1;
  localparam logic [1:0] REFETCH_UNKNOWN = 2'd2;

  // ====================================================================
  // Hash fields and keys
  // ====================================================================

  function automatic int set_index(logic [18:0] bucket);
    return int'(bucket[2:0]) * SETS + int'(bucket[8:3]);
  endfunction

  function automatic logic [31:0] make_hash(logic [18:0] bucket, logic [11:0] signature, logic top);
    return {top, signature, bucket};
  endfunction

  // Key of a key number. The number stands in the low 32 bits, so keys of
  // different numbers differ, and the rest is a fixed scramble of it.
  function automatic key_t key_of(logic [31:0] id);
    logic [63:0]  state;
    logic [319:0] wide;

    state = {id, ~id} ^ 64'h9E37_79B9_7F4A_7C15;
    wide = '0;
    wide[31:0] = id;
    for (int i = 0; i < 5; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      if (i < 4) begin
        wide[32 + 64 * i +: 64] = state;
      end else begin
        wide[288 +: 32] = state[31:0];
      end
    end
    return wide[KEY_BITS-1:0];
  endfunction

  // Version a is newer than b when (a - b) mod 16 lies in 1 to 7
  function automatic bit newer(logic [3:0] a, logic [3:0] b);
    logic [3:0] difference;
    difference = a - b;
    return difference >= 4'd1 && difference <= 4'd7;
  endfunction

  function automatic logic [31:0] earlier(logic [31:0] now, logic [31:0] cycles);
    return now > cycles ? now - cycles : '0;
  endfunction

  function automatic bit tied(contents_t contents);
    for (int w = 0; w < WAYS; w++) begin
      for (int v = w + 1; v < WAYS; v++) begin
        if (contents.present[w] && contents.present[v]
            && contents.signature[w] == contents.signature[v]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Version in way 0's tag, which the writer's decision compares
  function automatic logic [3:0] tag_version(contents_t contents);
    return contents.version[3:0] ^ contents.tag_flip[0];
  endfunction

  // ====================================================================
  // Messages
  // ====================================================================

  // Records of absent rules and the spare bits of each record are sent
  // as they stand, because the block must ignore them.
  function automatic message_t encode(logic [7:0] kind, logic [7:0] tag, contents_t contents);
    message_t      beats;
    logic [1279:0] rules;

    beats = '0;
    rules = '0;
    beats[0][7:0]   = kind;
    beats[0][15:8]  = tag;
    beats[0][34:16] = contents.bucket;
    beats[0][43:40] = contents.version[3:0];
    beats[0][51:48] = contents.present;
    for (int w = 0; w < WAYS; w++) begin
      beats[0][64 + 16 * w +: 12] = contents.signature[w];
      rules[RECORD_BITS * w +: KEY_BITS] = key_of(contents.key_id[w]);
      rules[RECORD_BITS * w + KEY_BITS +: 12] = contents.queue[w];
      rules[RECORD_BITS * w + 316 +: 4] = 4'hA ^ 4'(w);
    end
    for (int k = 1; k < BEATS; k++) begin
      beats[k] = rules[BEAT_BITS * (k - 1) +: BEAT_BITS];
    end
    return beats;
  endfunction

  // ====================================================================
  // Lookup against one set
  // ====================================================================

  // Status and queue of a lookup against the given contents. NO_RULE
  // leaves the queue to the caller, which knows the RSS entries.
  function automatic void evaluate(input contents_t contents, input logic [31:0] key_id,
                                   input logic [31:0] hash, output logic [1:0] status,
                                   output logic [11:0] queue, output logic [31:0] version);
    bit candidate;
    bit damaged;
    bit hit;

    status = MISS;
    queue = '0;
    version = '0;
    if (!contents.valid || contents.bucket != hash[18:0]) begin
      return;
    end

    candidate = 1'b0;
    damaged = 1'b0;
    hit = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (contents.present[w] && contents.signature[w] == hash[30:19]) begin
        candidate = 1'b1;
        if (contents.tag_flip[w] != '0) damaged = 1'b1;
        if (contents.key_id[w] == key_id) begin
          hit = 1'b1;
          queue = contents.queue[w];
        end
      end
    end

    if (candidate && (contents.parity_bad || damaged)) begin
      status = ERROR;
      queue = '0;
    end else if (hit) begin
      status = HIT;
      version = contents.version;
    end else begin
      status = NO_RULE;
      queue = '0;
    end
  endfunction

  // ====================================================================
  // Model state
  // ====================================================================

  history_t    history [SLICES*SETS][$];
  access_t     accesses [SLICES*SETS][$];
  entry_t      entry [SLICES][MISS_ENTRIES];
  int          set_entry [SLICES*SETS];
  logic [31:0] set_free_serial [SLICES*SETS];
  logic [31:0] set_free_time [SLICES*SETS];
  update_t     updates [SLICES][$];
  value_t      values [VALUES][$];
  logic [31:0] slice_deadline [SLICES];
  logic [31:0] rss_busy [SLICES];
  logic [31:0] last_version [int];
  logic [31:0] serial;

  // Framing of the fill stream
  logic          overrun;
  int            beat_count;
  logic [255:0]  header;
  logic [1279:0] body;
  int unsigned   messages;
  int unsigned   frame_errors;

  // Results whose set could have been read in more than one state, and
  // fills whose outcome the model could not decide
  int unsigned   open_results = 0;
  int unsigned   open_fills = 0;

  // ====================================================================
  // Reset
  // ====================================================================

  function automatic void model_reset(logic [31:0] now);
    history_t first;

    first = '0;
    first.count = 3'd1;
    first.effect = now;
    first.deadline = '0;
    for (int i = 0; i < SLICES * SETS; i++) begin
      history[i].delete();
      history[i].push_back(first);
      accesses[i].delete();
      set_entry[i] = -1;
      set_free_serial[i] = serial;
      set_free_time[i] = now;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        entry[s][e] = '0;
      end
      updates[s].delete();
      slice_deadline[s] = now;
      rss_busy[s] = '0;
    end
    for (int v = 0; v < VALUES; v++) begin
      values[v].delete();
      values[v].push_back('{value: '0, start: now, complete: now});
    end
    overrun = 1'b0;
    beat_count = 0;
    messages = 0;
    frame_errors = 0;
  endfunction

  // ====================================================================
  // Register values
  // ====================================================================

  function automatic void value_begin(int which, logic [31:0] data, logic [31:0] now);
    value_t record;
    prune_values(which, now);
    record.value = data;
    record.start = now;
    record.complete = NEVER;
    values[which].push_back(record);
    if (which >= VALUE_RSS) begin
      rss_busy[(which - VALUE_RSS) / RSS_ENTRIES]++;
    end
  endfunction

  // A transfer that ended in error had no effect. One cut by presetn may
  // still have acted, so it stays open until a later write closes it.
  function automatic void value_end(int which, logic [31:0] start, bit applied, bit abandoned,
                                    logic [31:0] now);
    if (which >= VALUE_RSS && rss_busy[(which - VALUE_RSS) / RSS_ENTRIES] != 0) begin
      rss_busy[(which - VALUE_RSS) / RSS_ENTRIES]--;
    end
    for (int i = values[which].size() - 1; i > 0; i--) begin
      if (values[which][i].start == start && values[which][i].complete == NEVER) begin
        if (abandoned) begin
          return;
        end
        if (applied) begin
          values[which][i].complete = now + 1;
        end else begin
          values[which].delete(i);
        end
        return;
      end
    end
  endfunction

  // Whether a register could hold this value at some time in a window
  function automatic bit value_allowed(int which, logic [31:0] value, logic [31:0] mask,
                                       logic [31:0] from, logic [31:0] to);
    int size;
    size = values[which].size();
    for (int i = 0; i < size; i++) begin
      if (i > 0 && values[which][i].start > to) begin
        continue;
      end
      if (!value_superseded(which, i, from)) begin
        if ((values[which][i].value & mask) == (value & mask)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit value_superseded(int which, int i, logic [31:0] from);
    for (int j = i + 1; j < values[which].size(); j++) begin
      if (values[which][j].complete != NEVER && values[which][j].complete < from) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void prune_values(int which, logic [31:0] now);
    while (values[which].size() > 1 && values[which][1].complete != NEVER
           && values[which][1].complete + 32'd20000 < now) begin
      void'(values[which].pop_front());
    end
  endfunction

  // ====================================================================
  // Lookups
  // ====================================================================

  function automatic void lookup_accepted(logic [18:0] bucket, logic [15:0] handle, logic pipe,
                                          bit prefetch, logic [31:0] now);
    int index;
    access_t record;

    index = set_index(bucket);
    record.bucket = bucket;
    record.accepted = now;
    record.resolved = prefetch ? now + PREFETCH_BOUND : NEVER;
    record.handle = handle;
    record.pipe = pipe;
    accesses[index].push_back(record);

    // Only records of lookups already answered are dropped, because one
    // waiting in a dispatch window can still allocate an entry
    if (accesses[index].size() > 256) begin
      foreach (accesses[index][i]) begin
        if (accesses[index][i].resolved < now) begin
          accesses[index].delete(i);
          break;
        end
      end
    end
  endfunction

  function automatic void lookup_resolved(logic [18:0] bucket, logic [15:0] handle, logic pipe,
                                          logic [31:0] now);
    int index;
    index = set_index(bucket);
    for (int i = accesses[index].size() - 1; i >= 0; i--) begin
      if (accesses[index][i].handle == handle && accesses[index][i].pipe == pipe
          && accesses[index][i].resolved == NEVER) begin
        accesses[index][i].resolved = now;
        return;
      end
    end
  endfunction

  // Checks one result against the set contents and RSS entries that the
  // lookup may have seen between its acceptance and its result
  function automatic string check_result(logic [31:0] key_id, logic [31:0] hash,
                                         logic [31:0] accepted, logic [31:0] sampled,
                                         logic [1:0] status, logic [11:0] queue,
                                         output logic [31:0] version_low,
                                         output logic [31:0] version_high);
    int          index;
    int          rss;
    int          size;
    logic [1:0]  expected_status;
    logic [11:0] expected_queue;
    logic [31:0] version;
    bit          found;
    int          states;
    string       seen;

    index = set_index(hash[18:0]);
    rss = VALUE_RSS + int'(hash[2:0]) * RSS_ENTRIES + int'(hash[31:28]);
    size = history[index].size();
    found = 1'b0;
    states = 0;
    version_low = NEVER;
    version_high = '0;
    seen = "";

    for (int i = 0; i < size; i++) begin
      if (i > 0 && history[index][i].effect >= sampled) begin
        break;
      end
      if (i + 1 < size && history[index][i + 1].deadline <= accepted) begin
        continue;
      end
      for (int c = 0; c < int'(history[index][i].count); c++) begin
        states++;
        evaluate(history[index][i].choice[c], key_id, hash, expected_status, expected_queue, version);
        seen = {seen, $sformatf(" %0d/%03h", expected_status, expected_queue)};
        if (expected_status != status) begin
          continue;
        end
        if (status == NO_RULE) begin
          if (value_allowed(rss, 32'(queue), 32'hFFF, accepted, sampled)) begin
            found = 1'b1;
          end
        end else if (expected_queue == queue) begin
          found = 1'b1;
          if (status == HIT) begin
            if (version < version_low) version_low = version;
            if (version > version_high) version_high = version;
          end
        end
      end
    end

    if (states > 1) begin
      open_results++;
    end
    if (!found) begin
      return $sformatf("status %0d queue %03h is not allowed (set %0d:%0d, allowed status/queue:%s)",
                       status, queue, hash[2:0], hash[8:3], seen);
    end
    return "";
  endfunction

  // ====================================================================
  // Fetches
  // ====================================================================

  function automatic string fetch_seen(logic [71:0] data, logic [31:0] now);
    logic [7:0]  tag;
    logic [18:0] bucket;
    logic [2:0]  slice;
    logic [1:0]  index;
    int          set;
    logic [31:0] earliest;
    bit          any;
    logic [1:0]  stale;
    bit          held;
    bit          free;
    logic [1:0]  refetch;

    tag = data[71:64];
    bucket = data[26:8];
    slice = tag[4:2];
    index = tag[1:0];
    set = set_index(bucket);

    if (tag[7:5] != 3'b000) begin
      return $sformatf("fetch tag %02h has nonzero upper bits", tag);
    end
    if (data[7:0] != 8'h00) begin
      return $sformatf("fetch address %016h has nonzero low byte", data[63:0]);
    end
    if (slice != bucket[2:0]) begin
      return $sformatf("fetch tag names slice %0d for a bucket of slice %0d", slice, bucket[2:0]);
    end
    if (!value_allowed(VALUE_BASE_LO, {data[31:27], 27'd0}, 32'hF800_0000, earlier(now, 2000), now)
        || !value_allowed(VALUE_BASE_HI, data[63:32], 32'hFFFF_FFFF, earlier(now, 2000), now)) begin
      return $sformatf("fetch address %016h does not follow TABLE_BASE", data[63:0]);
    end
    if (entry[slice][index].pending) begin
      return $sformatf("fetch tag %02h sent again while its entry is pending for bucket %05h",
                       tag, entry[slice][index].bucket);
    end
    if (set_entry[set] >= 0) begin
      return $sformatf("second fetch (bucket %05h) for set %0d:%0d while entry %0d is pending",
                       bucket, slice, bucket[8:3], set_entry[set]);
    end

    // Earliest time at which a lookup of this bucket can have allocated
    // the entry, from lookups processed after the set's last free
    any = 1'b0;
    earliest = NEVER;
    while (accesses[set].size() > 0 && accesses[set][0].resolved != NEVER
           && accesses[set][0].resolved < set_free_time[set]) begin
      void'(accesses[set].pop_front());
    end
    foreach (accesses[set][i]) begin
      if (accesses[set][i].bucket == bucket
          && (accesses[set][i].accepted >= set_free_time[set]
              || accesses[set][i].resolved >= set_free_time[set])) begin
        any = 1'b1;
        if (accesses[set][i].accepted < earliest) earliest = accesses[set][i].accepted;
      end
    end
    if (!any) begin
      return $sformatf("fetch of bucket %05h with no lookup of it since its set was last freed",
                       bucket);
    end

    // An UPDATE of the bucket that may have been processed after the
    // allocation leaves the entry's staleness open
    stale = STALE_NO;
    foreach (updates[slice][i]) begin
      if (updates[slice][i].bucket == bucket && updates[slice][i].serial > set_free_serial[set]
          && updates[slice][i].deadline > earliest) begin
        stale = STALE_UNKNOWN;
      end
    end

    // A lookup that allocates while the set holds its bucket has returned
    // ERROR. The set may have changed while the allocating lookup was in
    // flight, and then either is possible. Contents replaced by the time
    // the set was freed are not seen, because the writer drains the set
    // before it frees the entry and writes before it unblocks the set.
    held = 1'b0;
    free = 1'b0;
    for (int i = 0; i < history[set].size(); i++) begin
      if (i > 0 && history[set][i].effect >= now) begin
        break;
      end
      if (i + 1 < history[set].size() && (history[set][i + 1].deadline <= earliest
                                           || history[set][i + 1].effect <= set_free_time[set])) begin
        continue;
      end
      for (int c = 0; c < int'(history[set][i].count); c++) begin
        if (history[set][i].choice[c].valid && history[set][i].choice[c].bucket == bucket) begin
          held = 1'b1;
        end else begin
          free = 1'b1;
        end
      end
    end
    refetch = held && free ? REFETCH_UNKNOWN : held ? REFETCH_YES : REFETCH_NO;

    entry[slice][index] = '{pending: 1'b1, bucket: bucket, fetched: now, stale: stale,
                            refetch: refetch, earliest_allocation: earliest};
    set_entry[set] = int'(index);
    return "";
  endfunction

  // ====================================================================
  // Fill and update stream
  // ====================================================================

  function automatic logic [31:0] whole_version(logic [18:0] bucket, logic [3:0] version);
    logic [31:0] last;
    logic [3:0]  step;

    if (!last_version.exists(int'(bucket))) begin
      last_version[int'(bucket)] = 32'd1024 + 32'(version);
      return last_version[int'(bucket)];
    end
    last = last_version[int'(bucket)];
    step = version - last[3:0];
    if (step < 4'd8) begin
      last = last + 32'(step);
    end else begin
      last = last - 32'(5'd16 - 5'(step));
      return last;
    end
    last_version[int'(bucket)] = last;
    return last;
  endfunction

  function automatic void add_choice(ref contents_t list [4], ref int count, input contents_t choice);
    for (int i = 0; i < count; i++) begin
      if (list[i] == choice) return;
    end
    if (count < 4) begin
      list[count] = choice;
    end
    count++;
  endfunction

  // Applies one well-framed FILL or UPDATE, at its last beat
  function automatic string apply_message(logic [31:0] now);
    logic [7:0]  kind;
    logic [7:0]  tag;
    logic [18:0] bucket;
    logic [2:0]  slice;
    int          set;
    contents_t   message;
    contents_t   current [4];
    contents_t   next [4];
    int          current_count;
    int          next_count;
    logic [31:0] deadline;
    bit          parity_choices [2];
    bit          changed;
    history_t    added;
    logic [2:0]  named_slice;
    logic [1:0]  named_index;
    bit          frees;
    logic [1:0]  stale;
    logic [1:0]  refetch;
    bit          undecided;

    kind = header[7:0];
    tag = header[15:8];
    bucket = header[34:16];
    slice = bucket[2:0];
    set = set_index(bucket);
    serial = serial + 1;

    deadline = (now > slice_deadline[slice] ? now : slice_deadline[slice]) + SETTLE;
    if (rss_busy[slice] != 0) begin
      deadline = deadline + 256;
    end
    slice_deadline[slice] = deadline;

    message = '0;
    message.valid = 1'b1;
    message.bucket = bucket;
    message.version = whole_version(bucket, header[43:40]);
    message.present = header[51:48];
    for (int w = 0; w < WAYS; w++) begin
      key_t key;
      message.signature[w] = header[64 + 16 * w +: 12];
      key = body[RECORD_BITS * w +: KEY_BITS];
      message.key_id[w] = key[31:0];
      message.queue[w] = body[RECORD_BITS * w + KEY_BITS +: 12];
      if (message.present[w] && key != key_of(key[31:0])) begin
        return "bench: rule key is not one of the bench's own";
      end
      if (!message.present[w]) begin
        message.key_id[w] = '0;
        message.queue[w] = '0;
        message.signature[w] = '0;
      end
    end

    // Parity follows CTRL when the distributor forwards the header
    parity_choices[0] = value_allowed(VALUE_CTRL, 32'd0, 32'd1, earlier(now, 64), now + 16);
    parity_choices[1] = value_allowed(VALUE_CTRL, 32'd1, 32'd1, earlier(now, 64), now + 16);

    current_count = int'(history[set][$].count);
    for (int c = 0; c < current_count; c++) begin
      current[c] = history[set][$].choice[c];
    end
    next_count = 0;

    if (kind == TYPE_FILL) begin
      named_slice = tag[4:2];
      named_index = tag[1:0];
      frees = tag[7:5] == 3'b000 && entry[named_slice][named_index].pending
              && entry[named_slice][named_index].bucket == bucket;
      if (!frees) begin
        return "";
      end
      // A FILL answering an ERROR is installed whatever the version that
      // the set shows, because a damaged tag can show a newer one
      stale = entry[named_slice][named_index].stale;
      refetch = entry[named_slice][named_index].refetch;
      undecided = stale == STALE_UNKNOWN;
      for (int c = 0; c < current_count; c++) begin
        bit held_newer;
        held_newer = current[c].valid && current[c].bucket == bucket
                     && newer(tag_version(current[c]), message.version[3:0]);
        if (held_newer && refetch == REFETCH_UNKNOWN) undecided = 1'b1;
        if (stale != STALE_NO || (held_newer && refetch != REFETCH_YES)) begin
          add_choice(next, next_count, current[c]);
        end
        if (stale != STALE_YES && (!held_newer || refetch != REFETCH_NO)) begin
          for (int p = 0; p < 2; p++) begin
            if (parity_choices[p]) begin
              message.parity_bad = p[0];
              add_choice(next, next_count, message);
            end
          end
        end
      end
      if (undecided) open_fills++;
      entry[named_slice][named_index].pending = 1'b0;
      set_entry[set] = -1;
      set_free_serial[set] = serial;
      set_free_time[set] = now;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry[slice][e].pending && entry[slice][e].bucket == bucket) begin
          entry[slice][e].stale = STALE_YES;
        end
      end
      updates[slice].push_back('{bucket: bucket, serial: serial, deadline: deadline});
      while (updates[slice].size() > 64) begin
        void'(updates[slice].pop_front());
      end
      // Installed over the held bucket unless the set holds a newer version
      for (int c = 0; c < current_count; c++) begin
        if (current[c].valid && current[c].bucket == bucket
            && !newer(tag_version(current[c]), message.version[3:0])) begin
          for (int p = 0; p < 2; p++) begin
            if (parity_choices[p]) begin
              message.parity_bad = p[0];
              add_choice(next, next_count, message);
            end
          end
        end else begin
          add_choice(next, next_count, current[c]);
        end
      end
    end

    if (next_count > 4) begin
      return $sformatf("bench: set %0d:%0d has more than four possible contents", slice, bucket[8:3]);
    end

    changed = next_count != current_count;
    for (int c = 0; c < next_count && !changed; c++) begin
      changed = next[c] != current[c];
    end
    if (changed) begin
      added = '0;
      added.count = 3'(next_count);
      for (int c = 0; c < next_count; c++) begin
        added.choice[c] = next[c];
      end
      added.effect = now;
      added.deadline = deadline;
      history[set].push_back(added);
      while (history[set].size() > 2 && history[set][1].deadline + 32'd20000 < now) begin
        void'(history[set].pop_front());
      end
    end
    return "";
  endfunction

  // A malformed message still passes through its slice
  function automatic void malformed(logic [31:0] now);
    logic [2:0] slice;
    slice = header[18:16];
    frame_errors++;
    if (header[7:0] == TYPE_FILL || header[7:0] == TYPE_UPDATE) begin
      slice_deadline[slice] = (now > slice_deadline[slice] ? now : slice_deadline[slice]) + SETTLE;
    end
  endfunction

  // One beat taken by the block. Framing follows the interface rules, so
  // the counts here are what FRAME_ERROR_COUNT and MESSAGE_COUNT must show.
  function automatic string beat(logic [255:0] data, logic last, logic [31:0] now);
    if (overrun) begin
      if (last) overrun = 1'b0;
      return "";
    end

    if (beat_count == 0) begin
      header = data;
    end else begin
      body[BEAT_BITS * (beat_count - 1) +: BEAT_BITS] = data;
    end
    beat_count++;

    if (last) begin
      int length;
      length = beat_count;
      beat_count = 0;
      if (length == BEATS && (header[7:0] == TYPE_FILL || header[7:0] == TYPE_UPDATE)) begin
        messages++;
        return apply_message(now);
      end
      malformed(now);
    end else if (beat_count == BEATS) begin
      beat_count = 0;
      overrun = 1'b1;
      malformed(now);
    end
    return "";
  endfunction

  // ====================================================================
  // Flooded slice
  // ====================================================================

  // While the hot pipe offers a lookup to one slice on every cycle, the
  // other pipe's lookups to that slice take their turn. Each of its
  // results from the slice comes within FLOOD_WAIT cycles of its own
  // acceptance or of the one before, whichever is later, and each of its
  // results from any slice within FLOOD_LATENCY cycles of acceptance.
  bit          flood_on = 1'b0;
  int          flood_pipe;
  logic [2:0]  flood_slice;
  logic [31:0] flood_start;
  logic [31:0] flood_previous;
  bit          flood_first;
  int          flood_wait_worst;
  int          flood_latency_worst;
  int unsigned flood_counted;

  function automatic void flood_begin(int other, logic [2:0] slice, logic [31:0] start);
    flood_on = 1'b1;
    flood_pipe = other;
    flood_slice = slice;
    flood_start = start;
    flood_first = 1'b1;
    flood_wait_worst = 0;
    flood_latency_worst = 0;
    flood_counted = 0;
  endfunction

  // The other pipe's lookups to the other slices inside the measured span
  function automatic void flood_accepted(int pipe, logic [2:0] slice, logic [31:0] now);
    if (flood_on && pipe == flood_pipe && slice != flood_slice && now >= flood_start + FLOOD_SKIP
        && now < flood_start + FLOOD_SKIP + FLOOD_SPAN) begin
      flood_counted++;
    end
  endfunction

  function automatic string flood_result(int pipe, logic [2:0] slice, logic [31:0] accepted,
                                         logic [31:0] sampled);
    int latency;
    int wait_cycles;

    if (!flood_on || pipe != flood_pipe || accepted < flood_start) begin
      return "";
    end
    latency = int'(sampled - accepted);
    if (latency > flood_latency_worst) flood_latency_worst = latency;
    if (latency > FLOOD_LATENCY) begin
      return $sformatf("pipe %0d lookup to slice %0d took %0d cycles while slice %0d was flooded, limit %0d",
                       pipe, slice, latency, flood_slice, FLOOD_LATENCY);
    end
    if (slice != flood_slice) begin
      return "";
    end
    wait_cycles = int'(sampled - (flood_first || accepted > flood_previous ? accepted : flood_previous));
    flood_first = 1'b0;
    flood_previous = sampled;
    if (wait_cycles > flood_wait_worst) flood_wait_worst = wait_cycles;
    if (wait_cycles > FLOOD_WAIT) begin
      return $sformatf("pipe %0d waited %0d cycles for a result from flooded slice %0d, limit %0d",
                       pipe, wait_cycles, flood_slice, FLOOD_WAIT);
    end
    return "";
  endfunction

  // A lookup still without a result past the latency bound fails at once,
  // so that a pipe shut out of the flooded slice does not hang the run
  function automatic string flood_overdue(int pipe, logic [2:0] slice, logic [31:0] accepted,
                                          logic [31:0] now);
    if (flood_on && pipe == flood_pipe && accepted >= flood_start && now - accepted > FLOOD_LATENCY) begin
      return $sformatf("pipe %0d lookup to slice %0d accepted at %0d has no result after %0d cycles while slice %0d is flooded",
                       pipe, slice, accepted, FLOOD_LATENCY, flood_slice);
    end
    return "";
  endfunction

  // ====================================================================
  // Upsets
  // ====================================================================

  // Version bits flipped in one way's tag of a set that holds the bucket.
  // Lookups already in flight may read the tag before or after the flip.
  function automatic string upset_tag(logic [18:0] bucket, int way, logic [3:0] flip,
                                      logic [31:0] now);
    int       set;
    history_t added;

    set = set_index(bucket);
    added = history[set][$];
    for (int c = 0; c < int'(added.count); c++) begin
      if (!added.choice[c].valid || added.choice[c].bucket != bucket) begin
        return $sformatf("bench: set %0d:%0d does not hold bucket %05h for the upset", bucket[2:0],
                         bucket[8:3], bucket);
      end
      added.choice[c].tag_flip[way] = added.choice[c].tag_flip[way] ^ flip;
    end
    added.effect = now;
    added.deadline = now + 1;
    history[set].push_back(added);
    return "";
  endfunction

  // ====================================================================
  // Queries for the tests
  // ====================================================================

  function automatic bit settled(logic [31:0] now);
    for (int s = 0; s < SLICES; s++) begin
      if (slice_deadline[s] > now) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Whether every choice of the latest contents of the set holds the bucket
  function automatic bit holds(logic [18:0] bucket);
    int set;
    set = set_index(bucket);
    for (int c = 0; c < int'(history[set][$].count); c++) begin
      if (!history[set][$].choice[c].valid || history[set][$].choice[c].bucket != bucket) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pending(logic [18:0] bucket);
    return set_entry[set_index(bucket)] >= 0;
  endfunction

  function automatic int pending_in_slice(logic [2:0] slice);
    int count;
    count = 0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (entry[slice][e].pending) count++;
    end
    return count;
  endfunction

endpackage
