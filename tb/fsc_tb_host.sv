// ----------------------------------------------------------------------
// fsc_tb_host.sv
// Host table, fetch engine and fill source
// ----------------------------------------------------------------------

package fsc_tb_host_pkg;

  import fsc_ref_pkg::*;

  // ====================================================================
  // Types
  // ====================================================================

  typedef struct packed {
    logic [31:0] key_id;
    logic [31:0] hash;
    logic        prefetch;
  } request_t;

  typedef struct packed {
    logic [18:0] bucket;
    logic [31:0] accepted;
    logic [31:0] resolved;
    logic [1:0]  status;
  } miss_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [18:0] bucket;
    logic [31:0] due;
    contents_t   snapshot;
  } answer_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         fill;
    logic [7:0]   tag;
  } beat_t;

  typedef struct packed {
    logic [2:0]  slice;
    logic [5:0]  set;
    logic [31:0] allocated;
    logic [31:0] fetched;
    logic [31:0] answered;
  } fetch_record_t;

  // ====================================================================
  // State
  // ====================================================================

  string         test_name = "workload";
  logic [31:0]   cycle = '0;
  bit            failed = 1'b0;
  logic [63:0]   random_state = 64'd1;

  contents_t     host_table [int];
  logic [31:0]   key_hash [int];
  logic [31:0]   next_key = 32'd1000;
  request_t      pool [$];

  answer_t       answers [$];
  int            answer_low = 2;
  int            answer_high = 30;
  bit            answer_hold [int];
  bit            answer_broken [int];
  logic [7:0]    fetch_tag_of [int];
  int            fetches_of [int];
  fetch_record_t fetch_log [$];
  int            fetch_log_of_tag [int];
  miss_t         misses [$];

  beat_t         fill_queue [$];

  // ====================================================================
  // Run control
  // ====================================================================

  // The helpers are static methods of classes because Verilator inlines a
  // plain function at every call, which made the bench build for minutes.
  class run;

    static function void fail(string reason);
      if (!failed) begin
        $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
      end
      failed = 1'b1;
      $finish;
    endfunction

    static function void seed(int unsigned value);
      random_state = {32'h9E37_79B9, value} ^ 64'h2545_F491_4F6C_DD1D;
      void'(random32());
    endfunction

    static function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    static function int below(int n);
      return n <= 0 ? 0 : int'(random32() % 32'(n));
    endfunction

    static function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // ====================================================================
  // Host model
  // ====================================================================

  class host;

    static function logic [18:0] bucket_at(int slice, int set, int tag);
      return {10'(tag), 6'(set), 3'(slice)};
    endfunction

    static function logic [11:0] queue_for(logic [31:0] key_id, logic [31:0] version);
      return {version[3:0], key_id[7:0]};
    endfunction

    static function logic [31:0] new_key(logic [18:0] bucket, logic [11:0] signature);
      logic [31:0] id;
      id = next_key;
      next_key = next_key + 1;
      key_hash[int'(id)] = make_hash(bucket, signature, id[0]);
      return id;
    endfunction

    // Rules stand in random ways, and the first tie rules share one
    // signature. Absent ways carry leftover records, which must be ignored.
    static function contents_t make_bucket(logic [18:0] bucket, int rules, int tie);
      contents_t   contents;
      logic [11:0] shared;
      int          placed;
      logic [3:0]  mask;

      contents = '0;
      contents.valid = 1'b1;
      contents.bucket = bucket;
      contents.version = 32'(run::below(16));
      mask = '0;
      while ($countones(mask) < rules) begin
        mask[run::below(4)] = 1'b1;
      end
      shared = 12'(run::random32());
      placed = 0;
      for (int w = 0; w < WAYS; w++) begin
        logic [11:0] signature;
        signature = 12'(run::random32());
        for (int v = 0; v < w; v++) begin
          if (contents.signature[v] == signature) signature = signature + 12'd17;
        end
        if (mask[w] && placed < tie) begin
          signature = shared;
        end
        contents.signature[w] = signature;
        contents.key_id[w] = new_key(bucket, signature);
        contents.queue[w] = queue_for(contents.key_id[w], contents.version);
        if (mask[w]) placed++;
      end
      contents.present = mask;
      host_table[int'(bucket)] = contents;
      return contents;
    endfunction

    static function int first_way(logic [18:0] bucket);
      for (int w = 0; w < WAYS; w++) begin
        if (host_table[int'(bucket)].present[w]) return w;
      end
      return 0;
    endfunction

    static function request_t rule_request(logic [18:0] bucket, int way);
      request_t request;
      request.key_id = host_table[int'(bucket)].key_id[way];
      request.hash = key_hash[int'(request.key_id)];
      request.prefetch = 1'b0;
      return request;
    endfunction

    // Key that is not a rule of the bucket, sharing the signature of the
    // given way, or with no candidate for a negative way
    static function request_t absent_request(logic [18:0] bucket, int way);
      request_t    request;
      logic [11:0] signature;
      if (way >= 0) begin
        signature = host_table[int'(bucket)].signature[way];
      end else begin
        signature = 12'(run::random32());
        for (int w = 0; w < WAYS; w++) begin
          if (host_table[int'(bucket)].signature[w] == signature) signature = signature ^ 12'h801;
        end
      end
      request.key_id = new_key(bucket, signature);
      request.hash = key_hash[int'(request.key_id)];
      request.prefetch = 1'b0;
      return request;
    endfunction

    // Every rule key and one absent key of the bucket
    static function void add_to_pool(logic [18:0] bucket);
      for (int w = 0; w < WAYS; w++) begin
        if (host_table[int'(bucket)].present[w]) pool.push_back(rule_request(bucket, w));
      end
      pool.push_back(absent_request(bucket, -1));
    endfunction

    static function void add_rules_to_pool(logic [18:0] bucket);
      for (int w = 0; w < WAYS; w++) begin
        if (host_table[int'(bucket)].present[w]) pool.push_back(rule_request(bucket, w));
      end
    endfunction

    // ------------------------------------------------------------------
    // Fill stream
    // ------------------------------------------------------------------

    static function void push_message(message_t beats, bit fill, logic [7:0] tag);
      for (int k = 0; k < BEATS; k++) begin
        fill_queue.push_back('{data: beats[k], last: k == BEATS - 1, fill: fill, tag: tag});
      end
    endfunction

    static function void push_beat(logic [255:0] data, logic last);
      fill_queue.push_back('{data: data, last: last, fill: 1'b0, tag: 8'h00});
    endfunction

    static function void push_fill(logic [7:0] tag, logic [18:0] bucket);
      push_message(encode(TYPE_FILL, tag, host_table[int'(bucket)]), 1'b0, 8'h00);
    endfunction

    static function void send_update(logic [18:0] bucket);
      push_message(encode(TYPE_UPDATE, 8'h00, host_table[int'(bucket)]), 1'b0, 8'h00);
    endfunction

    // New version with the queue of every rule changed. Every third
    // update also drops or restores a rule. Rules keep their signatures,
    // which come from their keys.
    static function void update_bucket(logic [18:0] bucket);
      contents_t contents;
      int        way;
      contents = host_table[int'(bucket)];
      contents.version = contents.version + 1;
      way = run::below(4);
      if (run::below(3) == 0 && !(tied(contents) && contents.present[way])) begin
        contents.present[way] = !contents.present[way];
      end
      for (int w = 0; w < WAYS; w++) begin
        contents.queue[w] = queue_for(contents.key_id[w], contents.version);
      end
      host_table[int'(bucket)] = contents;
      send_update(bucket);
    endfunction

    // New version with every queue changed and the rules in place
    static function void commit(logic [18:0] bucket);
      contents_t contents;
      contents = host_table[int'(bucket)];
      contents.version = contents.version + 1;
      for (int w = 0; w < WAYS; w++) begin
        contents.queue[w] = queue_for(contents.key_id[w], contents.version);
      end
      host_table[int'(bucket)] = contents;
    endfunction

    // Given keys in given ways, at version 0 for a new bucket and at the
    // next version otherwise
    static function void arrange(logic [18:0] bucket, logic [3:0][31:0] keys, logic [3:0] present);
      contents_t contents;
      if (host_table.exists(int'(bucket))) begin
        contents = host_table[int'(bucket)];
        contents.version = contents.version + 1;
      end else begin
        contents = '0;
        contents.valid = 1'b1;
        contents.bucket = bucket;
      end
      contents.present = present;
      for (int w = 0; w < WAYS; w++) begin
        contents.key_id[w] = keys[w];
        contents.signature[w] = key_hash[int'(keys[w])][30:19];
        contents.queue[w] = queue_for(keys[w], contents.version);
      end
      host_table[int'(bucket)] = contents;
    endfunction

    static function int fetches(logic [18:0] bucket);
      return fetches_of.exists(int'(bucket)) ? fetches_of[int'(bucket)] : 0;
    endfunction

    static function request_t request_of(logic [31:0] key_id);
      request_t request;
      request.key_id = key_id;
      request.hash = key_hash[int'(key_id)];
      request.prefetch = 1'b0;
      return request;
    endfunction

    // Version bump sent with broken framing, which must change nothing
    static function void send_malformed(logic [18:0] bucket, int kind, logic [18:0] other);
      contents_t contents;
      message_t  beats;
      message_t  inner;

      contents = host_table[int'(bucket)];
      contents.version = contents.version + 1;
      for (int w = 0; w < WAYS; w++) contents.queue[w] = queue_for(contents.key_id[w], contents.version);
      beats = encode(TYPE_UPDATE, 8'h00, contents);
      case (kind)
        0: begin
          beats[0][7:0] = 8'h00;
          push_message(beats, 1'b0, 8'h00);
        end
        1: begin
          beats[0][7:0] = 8'h03;
          push_message(beats, 1'b0, 8'h00);
        end
        2: begin
          push_beat(beats[0], 1'b0);
          push_beat(beats[1], 1'b0);
          push_beat(beats[2], 1'b1);
        end
        3: begin
          push_beat(beats[0], 1'b1);
        end
        4: begin
          inner = encode(TYPE_UPDATE, 8'h00, host_table[int'(other)]);
          for (int k = 0; k < BEATS; k++) push_beat(beats[k], 1'b0);
          push_beat(inner[0], 1'b0);
          push_beat(inner[1], 1'b0);
          push_beat(inner[2], 1'b1);
        end
        default: begin
          beats[0][7:0] = 8'hFF;
          for (int k = 0; k < BEATS; k++) push_beat(beats[k], 1'b0);
          push_beat(beats[1], 1'b0);
          push_beat(beats[2], 1'b1);
        end
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Fetch engine
    // ------------------------------------------------------------------

    // The host reads the bucket when the fetch arrives
    static function void take_fetch(logic [71:0] data, logic [31:0] allocated);
      logic [18:0] bucket;
      answer_t     answer;

      bucket = data[26:8];
      fetch_tag_of[int'(bucket)] = data[71:64];
      fetches_of[int'(bucket)] = fetches_of.exists(int'(bucket)) ? fetches_of[int'(bucket)] + 1 : 1;
      fetch_log_of_tag[int'(data[71:64])] = fetch_log.size();
      fetch_log.push_back('{slice: bucket[2:0], set: bucket[8:3], allocated: allocated, fetched: cycle,
                            answered: NEVER});
      if (!host_table.exists(int'(bucket))) begin
        void'(make_bucket(bucket, 0, 0));
      end
      answer.tag = data[71:64];
      answer.bucket = bucket;
      answer.due = cycle + 32'(answer_low + run::below(answer_high - answer_low + 1));
      answer.snapshot = host_table[int'(bucket)];
      answers.push_back(answer);
    endfunction

    // One answer a cycle, from those whose delay has run out. A bucket
    // marked broken is first answered with a FILL cut after three beats.
    static function void answer_fetches();
      message_t beats;
      for (int i = 0; i < answers.size(); i++) begin
        if (answers[i].due <= cycle && !answer_hold.exists(int'(answers[i].bucket))) begin
          beats = encode(TYPE_FILL, answers[i].tag, answers[i].snapshot);
          if (answer_broken.exists(int'(answers[i].bucket))) begin
            answer_broken.delete(int'(answers[i].bucket));
            push_beat(beats[0], 1'b0);
            push_beat(beats[1], 1'b0);
            push_beat(beats[2], 1'b1);
          end
          push_message(beats, 1'b1, answers[i].tag);
          answers.delete(i);
          return;
        end
      end
    endfunction

    static function void answered(logic [7:0] tag);
      if (fetch_log_of_tag.exists(int'(tag))) begin
        fetch_log[fetch_log_of_tag[int'(tag)]].answered = cycle;
        fetch_log_of_tag.delete(int'(tag));
      end
    endfunction

    // The fetch engine and the fill source are reset with rst_n. The
    // outstanding fetches, the FILLs not yet begun and the rest of a cut
    // message are abandoned. Whole UPDATEs and other messages still queued
    // are sent after the reset, each starting with its header.
    static function void core_reset(bit mid_message);
      beat_t kept [$];
      bit    in_current;

      answers.delete();
      misses.delete();
      fetch_log.delete();
      fetch_log_of_tag.delete();
      in_current = mid_message;
      foreach (fill_queue[i]) begin
        if (in_current) begin
          if (fill_queue[i].last) in_current = 1'b0;
        end else if (!fill_queue[i].fill) begin
          kept.push_back(fill_queue[i]);
        end
      end
      fill_queue = kept;
    endfunction

    // An entry answered at this time may still be pending then
    static function bit open_after(logic [31:0] answered, logic [31:0] then);
      return answered == NEVER || answered + 64 >= then;
    endfunction

    // Every MISS or ERROR needs a fetch of its set, unless one was pending
    // then or all four entries of the slice were busy. An entry counts as
    // busy from the earliest time at which it can have been allocated.
    static function void check_misses();
      foreach (misses[i]) begin
        bit covered;
        int busy;
        covered = 1'b0;
        busy = 0;
        foreach (fetch_log[j]) begin
          if (fetch_log[j].slice != misses[i].bucket[2:0]) continue;
          if (fetch_log[j].allocated <= misses[i].resolved
              && open_after(fetch_log[j].answered, misses[i].accepted)) begin
            busy++;
          end
          if (fetch_log[j].set != misses[i].bucket[8:3]) continue;
          if (fetch_log[j].fetched >= misses[i].accepted) covered = 1'b1;
          if (fetch_log[j].fetched < misses[i].accepted
              && open_after(fetch_log[j].answered, misses[i].accepted)) covered = 1'b1;
        end
        if (!covered && busy < MISS_ENTRIES) begin
          run::fail($sformatf("%s of bucket %05h accepted at %0d was never fetched",
                              misses[i].status == ERROR ? "ERROR" : "MISS", misses[i].bucket,
                              misses[i].accepted));
        end
      end
      misses.delete();
    endfunction

  endclass

endpackage
