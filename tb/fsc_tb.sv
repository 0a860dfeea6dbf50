// ----------------------------------------------------------------------
// fsc_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------

module fsc_tb;

  import fsc_ref_pkg::*;
  import fsc_tb_host_pkg::*;

  // ====================================================================
  // Block ports
  // ====================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;

  logic         req_valid [2];
  logic         req_ready [2];
  logic [303:0] req_key [2];
  logic [31:0]  req_hash [2];
  logic [15:0]  req_handle [2];
  logic         req_prefetch [2];
  logic         rsp_valid [2];
  logic [15:0]  rsp_handle [2];
  logic [1:0]   rsp_status [2];
  logic [11:0]  rsp_queue [2];

  logic         host_fetch_valid;
  logic         host_fetch_ready;
  logic [71:0]  host_fetch_data;
  logic         host_fill_valid = 1'b0;
  logic         host_fill_ready;
  logic [255:0] host_fill_data = '0;
  logic         host_fill_last = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [55:0]  scan_out;
  logic         fetch_ready_drive = 1'b0;

  // The host's fetch engine is reset with rst_n
  assign host_fetch_ready = fetch_ready_drive & rst_n;

  fsc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .lk0_req_valid    (req_valid[0]),
    .lk0_req_ready    (req_ready[0]),
    .lk0_req_key      (req_key[0]),
    .lk0_req_hash     (req_hash[0]),
    .lk0_req_handle   (req_handle[0]),
    .lk0_req_prefetch (req_prefetch[0]),
    .lk0_rsp_valid    (rsp_valid[0]),
    .lk0_rsp_handle   (rsp_handle[0]),
    .lk0_rsp_status   (rsp_status[0]),
    .lk0_rsp_queue    (rsp_queue[0]),
    .lk1_req_valid    (req_valid[1]),
    .lk1_req_ready    (req_ready[1]),
    .lk1_req_key      (req_key[1]),
    .lk1_req_hash     (req_hash[1]),
    .lk1_req_handle   (req_handle[1]),
    .lk1_req_prefetch (req_prefetch[1]),
    .lk1_rsp_valid    (rsp_valid[1]),
    .lk1_rsp_handle   (rsp_handle[1]),
    .lk1_rsp_status   (rsp_status[1]),
    .lk1_rsp_queue    (rsp_queue[1]),
    .host_fetch_valid (host_fetch_valid),
    .host_fetch_ready (host_fetch_ready),
    .host_fetch_data  (host_fetch_data),
    .host_fill_valid  (host_fill_valid),
    .host_fill_ready  (host_fill_ready),
    .host_fill_data   (host_fill_data),
    .host_fill_last   (host_fill_last),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (56'd0),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Run control
  // ====================================================================

  int unsigned seed = 1;
  logic [31:0] cycle_limit = 32'd60000;

  // ====================================================================
  // Clocks
  // ====================================================================

  real period_ns = 0.889;
  real high_ns = 0.444;
  real low_ns = 0.445;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // APB clock at an odd phase to the core clock
  initial begin : apb_clock
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ====================================================================
  // Pipes and scoreboard
  // ====================================================================

  typedef struct packed {
    logic [31:0] key_id;
    logic [31:0] hash;
    logic [31:0] accepted;
  } waiting_t;

  request_t    pipe_queue [2][$];
  request_t    pipe_pool [2][$];
  request_t    pipe_request [2];
  logic        pipe_busy [2];
  logic [15:0] next_handle [2];
  bit          pipe_generate [2];
  int          pipe_gap [2];
  int          prefetch_percent = 0;
  int unsigned accepted_count = 0;
  int unsigned accepted_by_pipe [2] = '{0, 0};

  waiting_t    waiting [int];
  logic [15:0] order [2][SLICES][$];
  logic [31:0] key_version [int];

  // Handle of the latest request and the number taken from each queue
  logic [15:0] given_handle [2];
  int unsigned queued_taken [2] = '{0, 0};

  // First edge at which each pipe's request is presented, and how many
  // edges the last accepted one waited for ready
  logic [31:0] offered [2];
  int          offer_wait [2] = '{0, 0};

  // Last result, for the tests that look at single lookups
  int unsigned result_serial = 0;
  logic [13:0] result_of [int];
  logic [1:0]  last_status;
  logic [11:0] last_queue;
  int          last_latency;

  // Results kept for the directed cases that judge a whole stream
  typedef struct packed {
    logic [31:0] key_id;
    logic [31:0] hash;
    logic        pipe;
    logic [31:0] accepted;
    logic [31:0] sampled;
    logic [1:0]  status;
    logic [11:0] queue;
  } outcome_t;

  bit          recording = 1'b0;
  outcome_t    outcomes [$];

  function automatic int key_of_result(int pipe, logic [15:0] handle);
    return pipe * 65536 + int'(handle);
  endfunction

  function automatic void accept_lookup(int pipe);
    request_t request;
    request = pipe_request[pipe];
    accepted_count++;
    accepted_by_pipe[pipe]++;
    offer_wait[pipe] = int'(cycle - offered[pipe]);
    count_event(COUNT_LOOKUP);
    lookup_accepted(request.hash[18:0], req_handle[pipe], 1'(pipe), request.prefetch, cycle);
    flood_accepted(pipe, request.hash[2:0], cycle);
    if (!request.prefetch) begin
      waiting[key_of_result(pipe, req_handle[pipe])] = '{key_id: request.key_id, hash: request.hash,
                                                          accepted: cycle};
      order[pipe][request.hash[2:0]].push_back(req_handle[pipe]);
    end
  endfunction

  function automatic void take_result(int pipe);
    waiting_t    w;
    int          index;
    string       error;
    logic [31:0] low;
    logic [31:0] high;
    logic [2:0]  slice;
    int          key;

    index = key_of_result(pipe, rsp_handle[pipe]);
    if (!waiting.exists(index)) begin
      run::fail($sformatf("pipe %0d result for handle %04h, which is not waiting", pipe, rsp_handle[pipe]));
      return;
    end
    w = waiting[index];
    waiting.delete(index);
    slice = w.hash[2:0];
    if (order[pipe][slice].size() == 0 || order[pipe][slice][0] != rsp_handle[pipe]) begin
      run::fail($sformatf("pipe %0d handle %04h left slice %0d ahead of handle %04h", pipe,
                     rsp_handle[pipe], slice, order[pipe][slice][0]));
      return;
    end
    void'(order[pipe][slice].pop_front());
    lookup_resolved(w.hash[18:0], rsp_handle[pipe], 1'(pipe), cycle);

    error = check_result(w.key_id, w.hash, w.accepted, cycle, rsp_status[pipe], rsp_queue[pipe],
                         low, high);
    if (error != "") begin
      run::fail($sformatf("pipe %0d handle %04h key %0d accepted at %0d: %s", pipe, rsp_handle[pipe],
                     w.key_id, w.accepted, error));
      return;
    end
    error = flood_result(pipe, slice, w.accepted, cycle);
    if (error != "") begin
      run::fail(error);
      return;
    end

    // Versions of one key on one pipe never go backwards
    if (rsp_status[pipe] == HIT) begin
      key = int'(w.key_id) * 2 + pipe;
      if (key_version.exists(key) && high < key_version[key]) begin
        run::fail($sformatf("pipe %0d key %0d went back from version %0d to %0d", pipe, w.key_id,
                       key_version[key], high));
        return;
      end
      if (!key_version.exists(key) || low > key_version[key]) key_version[key] = low;
    end

    case (rsp_status[pipe])
      HIT:     count_event(COUNT_HIT);
      NO_RULE: count_event(COUNT_NO_RULE);
      MISS:    count_event(COUNT_MISS);
      default: count_event(COUNT_ERROR);
    endcase
    if (rsp_status[pipe] == MISS || rsp_status[pipe] == ERROR) begin
      misses.push_back('{bucket: w.hash[18:0], accepted: w.accepted, resolved: cycle,
                         status: rsp_status[pipe]});
    end

    if (recording) begin
      outcomes.push_back('{key_id: w.key_id, hash: w.hash, pipe: 1'(pipe), accepted: w.accepted,
                           sampled: cycle, status: rsp_status[pipe], queue: rsp_queue[pipe]});
    end

    result_serial++;
    result_of[index] = {rsp_status[pipe], rsp_queue[pipe]};
    last_status = rsp_status[pipe];
    last_queue = rsp_queue[pipe];
    last_latency = int'(cycle - w.accepted);
  endfunction

  // ====================================================================
  // Fetch engine and fill source of the host
  // ====================================================================

  int            fetch_ready_percent = 100;
  int unsigned   fetch_count = 0;

  beat_t         fill_beat;
  logic          fill_busy = 1'b0;
  bit            fill_mid = 1'b0;
  bit            fill_pause = 1'b0;
  int            fill_pause_after = 0;
  int            fill_beats_in_message = 0;
  int            fill_gap_percent = 0;
  int            fill_stall = 0;
  logic [31:0]   last_taken = '0;

  function automatic void take_fetch();
    string error;
    error = fetch_seen(host_fetch_data, cycle);
    if (error != "") begin
      run::fail(error);
      return;
    end
    fetch_count++;
    count_event(COUNT_FETCH);
    host::take_fetch(host_fetch_data,
                     entry[host_fetch_data[68:66]][host_fetch_data[65:64]].earliest_allocation);
  endfunction

  // The presented beat goes back to the queue if it is a header, and is
  // abandoned with the rest of its message otherwise
  function automatic void fill_core_reset();
    bit cut;
    cut = fill_mid;
    if (fill_busy) begin
      if (!fill_mid) begin
        fill_queue.push_front(fill_beat);
      end else if (fill_beat.last) begin
        cut = 1'b0;
      end
      fill_busy = 1'b0;
    end
    host::core_reset(cut);
    fill_mid = 1'b0;
    fill_beats_in_message = 0;
  endfunction

  // ====================================================================
  // Counters
  // ====================================================================

  typedef struct packed {
    logic [31:0] low;
    logic [31:0] high;
    logic        certain;
  } clear_t;

  logic [31:0] counter_events [COUNTERS][$];
  clear_t      counter_clears [COUNTERS][$];

  localparam int COUNT_SLACK = 16;

  int unsigned counted [COUNTERS] = '{default: 0};

  function automatic void count_event(int k);
    counted[k]++;
    counter_events[k].push_back(cycle);
  endfunction

  function automatic void counters_reset();
    for (int k = 0; k < COUNTERS; k++) begin
      counter_events[k].delete();
      counter_clears[k].delete();
      counter_clears[k].push_back('{low: cycle, high: cycle, certain: 1'b1});
    end
  endfunction

  function automatic int count_upto(int k, longint moment);
    int low;
    int high;
    int middle;
    if (moment < 0) return 0;
    low = 0;
    high = counter_events[k].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (longint'(counter_events[k][middle]) <= moment) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // A read sees the events after some clear, up to some time
  // within the transfer
  function automatic bit counter_allowed(int k, logic [31:0] value, logic [31:0] read_start,
                                         logic [31:0] read_finish);
    int first;
    first = 0;
    foreach (counter_clears[k][i]) begin
      if (counter_clears[k][i].certain) first = i;
    end
    for (int i = first; i < counter_clears[k].size(); i++) begin
      longint low;
      longint high;
      low = count_upto(k, longint'(read_start) - COUNT_SLACK)
            - count_upto(k, longint'(counter_clears[k][i].high) + COUNT_SLACK);
      high = count_upto(k, longint'(read_finish) + COUNT_SLACK)
             - count_upto(k, longint'(counter_clears[k][i].low) - COUNT_SLACK);
      if (longint'(value) >= low && longint'(value) <= high) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ====================================================================
  // APB master state
  // ====================================================================

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_transfer_t;

  typedef struct packed {
    logic        error;
    logic [31:0] data;
    logic        abandoned;
  } apb_result_t;

  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  apb_transfer_t apb_queue [$];
  apb_result_t   apb_results [$];
  apb_state_t    apb_state = APB_IDLE;
  apb_transfer_t apb_transfer;
  logic [31:0]   apb_start = '0;
  int            apb_waited = 0;
  bit            apb_overlap = 1'b0;
  bit            apb_sweep = 1'b0;
  int            apb_posted = 0;

  // ====================================================================
  // Core clock process
  // ====================================================================

  int          reset_edges = 0;
  logic [31:0] release_cycle = '0;
  bit          sweeping = 1'b0;
  logic [31:0] core_busy_until = NEVER;
  bit          checks_on = 1'b0;
  logic        fetch_valid_before = 1'b0;
  logic        fetch_ready_before = 1'b0;
  logic [71:0] fetch_data_before = '0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_edge();
  end

  task automatic core_edge();
    int unsigned messages_before;
    int unsigned errors_before;
    string       error;
    string       raised;

    if (cycle > cycle_limit) begin
      run::fail("watchdog: cycle limit reached");
    end

    // No handshake at an edge with rst_n low
    if (checks_on && !rst_n) begin
      raised = "";
      for (int p = 0; p < 2; p++) begin
        if (req_ready[p] && req_valid[p]) raised = {raised, $sformatf(" lk%0d lookup taken,", p)};
        else if (req_ready[p]) raised = {raised, $sformatf(" lk%0d_req_ready,", p)};
        if (rsp_valid[p]) raised = {raised, $sformatf(" lk%0d_rsp_valid,", p)};
      end
      if (host_fill_ready) raised = {raised, host_fill_valid ? " fill beat taken," : " host_fill_ready,"};
      if (host_fetch_valid) raised = {raised, " host_fetch_valid,"};
      if (raised != "") run::fail({"clk edge with rst_n low:", raised.substr(0, raised.len() - 2)});
    end

    // Ports held low through reset and sweep
    if (checks_on && (reset_edges >= 1 || sweeping)) begin
      if (rsp_valid[0] || rsp_valid[1]) begin
        run::fail("result during core reset or sweep");
      end
      if (host_fetch_valid) begin
        run::fail("host_fetch_valid during core reset or sweep");
      end
    end
    if (checks_on && (req_ready[0] || req_ready[1] || host_fill_ready)) begin
      if (reset_edges >= 1) begin
        run::fail("ready high during core reset");
      end else if (sweeping && cycle - release_cycle < 64) begin
        run::fail($sformatf("ready high %0d cycles after rst_n rose, before the 64-cycle sweep",
                            cycle - release_cycle));
      end
    end
    if (sweeping && (req_ready[0] || req_ready[1] || host_fill_ready)) begin
      sweeping = 1'b0;
      core_busy_until = cycle + 16;
    end
    if (sweeping && cycle - release_cycle > 400) begin
      run::fail("ready never rises after core reset");
    end

    // Lookups and results
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        accept_lookup(p);
        pipe_busy[p] = 1'b0;
      end
      if (checks_on && rsp_valid[p] && reset_edges == 0) begin
        take_result(p);
      end
    end

    // Fetches: valid and data hold while ready is low. A core reset
    // abandons a waiting fetch, so valid falls at the reset's first edge.
    if (checks_on && rst_n && reset_edges == 0 && fetch_valid_before && !fetch_ready_before) begin
      if (!host_fetch_valid || host_fetch_data != fetch_data_before) begin
        run::fail("host_fetch_valid or host_fetch_data changed while host_fetch_ready was low");
      end
    end
    if (host_fetch_valid && host_fetch_ready) begin
      take_fetch();
    end
    fetch_valid_before = host_fetch_valid && rst_n;
    fetch_ready_before = host_fetch_ready;
    fetch_data_before = host_fetch_data;

    // Fill stream beats
    if (fill_busy && host_fill_ready) begin
      messages_before = messages;
      errors_before = frame_errors;
      error = beat(fill_beat.data, fill_beat.last, cycle);
      if (error != "") run::fail(error);
      if (messages != messages_before) count_event(COUNT_MESSAGE);
      if (frame_errors != errors_before) count_event(COUNT_FRAME);
      if (fill_beat.fill && fill_beat.last) host::answered(fill_beat.tag);
      if (fill_beat.last) last_taken = cycle;
      fill_mid = !fill_beat.last;
      fill_beats_in_message = fill_beat.last ? 0 : fill_beats_in_message + 1;
      if (fill_pause_after != 0 && fill_beats_in_message == fill_pause_after) begin
        fill_pause = 1'b1;
        fill_pause_after = 0;
      end
      fill_busy = 1'b0;
      fill_stall = 0;
    end else if (fill_busy && reset_edges == 0 && !sweeping) begin
      fill_stall++;
      if (fill_stall > 3000) run::fail("fill stream stalled for 3000 cycles");
    end

    // Core reset seen, or its release
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        core_reset_bench();
      end
      if (apb_state != APB_IDLE) apb_overlap = 1'b1;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      release_cycle = cycle;
      sweeping = 1'b1;
    end
    if (apb_state != APB_IDLE && (sweeping || core_busy_until == NEVER || cycle <= core_busy_until)) begin
      apb_sweep = 1'b1;
    end

    // Results overdue
    if (flood_on) begin
      for (int s = 0; s < SLICES; s++) begin
        if (order[flood_pipe][s].size() > 0) begin
          error = flood_overdue(flood_pipe, 3'(s),
                                waiting[key_of_result(flood_pipe, order[flood_pipe][s][0])].accepted, cycle);
          if (error != "") run::fail(error);
        end
      end
    end
    if (cycle[7:0] == 8'd0) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (order[p][s].size() > 0) begin
            int index;
            index = key_of_result(p, order[p][s][0]);
            if (cycle - waiting[index].accepted > 4000) begin
              run::fail($sformatf("pipe %0d handle %04h has had no result for 4000 cycles", p,
                             order[p][s][0]));
            end
          end
        end
      end
    end

    // Host answers and next inputs
    if (rst_n) host::answer_fetches();
    drive_pipes();
    drive_fill();
    fetch_ready_drive <= run::chance(fetch_ready_percent);
  endtask

  function automatic void core_reset_bench();
    waiting.delete();
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        order[p][s].delete();
      end
    end
    fill_core_reset();
    model_reset(cycle);
    counters_reset();
    core_busy_until = NEVER;
  endfunction

  task automatic drive_pipes();
    for (int p = 0; p < 2; p++) begin
      if (!pipe_busy[p] && !run::chance(pipe_gap[p])) begin
        if (pipe_queue[p].size() > 0) begin
          pipe_request[p] = pipe_queue[p].pop_front();
          pipe_busy[p] = 1'b1;
          queued_taken[p]++;
        end else if (pipe_generate[p] && pipe_pool[p].size() > 0) begin
          pipe_request[p] = pipe_pool[p][run::below(pipe_pool[p].size())];
          pipe_request[p].prefetch = run::chance(prefetch_percent);
          pipe_busy[p] = 1'b1;
        end else if (pipe_generate[p] && pool.size() > 0) begin
          pipe_request[p] = pool[run::below(pool.size())];
          pipe_request[p].prefetch = run::chance(prefetch_percent);
          pipe_busy[p] = 1'b1;
        end
        if (pipe_busy[p]) begin
          offered[p] = cycle + 1;
          while (waiting.exists(key_of_result(p, next_handle[p]))) begin
            next_handle[p] = next_handle[p] + 16'd1;
          end
          req_key[p] <= key_of(pipe_request[p].key_id);
          req_hash[p] <= pipe_request[p].hash;
          req_prefetch[p] <= pipe_request[p].prefetch;
          req_handle[p] <= next_handle[p];
          given_handle[p] = next_handle[p];
          next_handle[p] = next_handle[p] + 16'd1;
        end
      end
      req_valid[p] <= pipe_busy[p];
    end
  endtask

  task automatic drive_fill();
    if (checks_on && !fill_busy && !fill_pause && fill_queue.size() > 0
        && !run::chance(fill_gap_percent)) begin
      fill_beat = fill_queue.pop_front();
      fill_busy = 1'b1;
      host_fill_data <= fill_beat.data;
      host_fill_last <= fill_beat.last;
    end
    host_fill_valid <= fill_busy;
  endtask

  // ====================================================================
  // APB master
  // ====================================================================

  always @(posedge pclk) begin
    apb_edge();
  end

  task automatic apb_edge();
    if (!presetn) begin
      if (apb_state != APB_IDLE) begin
        apb_finish(1'b0, '0, 1'b1);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_state = APB_IDLE;
      return;
    end

    // A transfer that completes with rst_n low fails with zero data
    if (checks_on && !rst_n && apb_psel && apb_penable && apb_pready) begin
      apb_overlap = 1'b1;
      if (!apb_pslverr || apb_prdata != '0) begin
        run::fail($sformatf("APB %s of %03h completed with rst_n low: pslverr %0d, prdata %08h",
                            direction(apb_transfer.write), apb_transfer.address, apb_pslverr, apb_prdata));
      end
    end

    case (apb_state)
      APB_IDLE: begin
        if (apb_queue.size() > 0) begin
          apb_transfer = apb_queue.pop_front();
          apb_start = cycle;
          apb_overlap = !rst_n;
          apb_sweep = sweeping || core_busy_until == NEVER || cycle <= core_busy_until;
          apb_waited = 0;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_transfer.write;
          apb_paddr <= apb_transfer.address;
          apb_pwdata <= apb_transfer.data;
          apb_begin();
          apb_state = APB_SETUP;
        end
      end
      APB_SETUP: begin
        apb_penable <= 1'b1;
        apb_state = APB_ACCESS;
      end
      default: begin
        if (apb_pready) begin
          apb_finish(apb_pslverr, apb_prdata, 1'b0);
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_state = APB_IDLE;
        end else begin
          apb_waited++;
          if (apb_waited > 300) run::fail("APB transfer not completed in 300 pclk cycles");
        end
      end
    endcase
  endtask

  // ====================================================================
  // Access times
  // ====================================================================

  // Bounds at the rated clocks, in pclk cycles. A setup phase right after
  // the previous completion waits one more cycle for the acknowledge
  // synchronizer to drop. An RSS write counts from the last beat of the
  // message under way, and the bound holds while no message pauses.
  localparam int ACCESS_LIMIT    = 5;
  localparam int RSS_WRITE_LIMIT = 7;

  int unsigned pclk_count = 0;
  int unsigned access_from = 0;
  int unsigned access_done = 0;
  int          access_limit = 0;
  int          bridge_reset_edges = 0;
  bit          access_reset = 1'b0;
  bit          access_rss = 1'b0;
  bit          access_behind = 1'b0;
  bit          access_paused = 1'b0;
  bit          message_open = 1'b0;
  int          access_max = 0;
  int          rss_write_max = 0;

  // The bridge stays in reset for two pclk edges after presetn rises
  always @(negedge rst_n or negedge presetn) begin
    access_reset = 1'b1;
    if (!presetn) bridge_reset_edges = 2;
  end

  always @(posedge clk) begin
    if (host_fill_valid && host_fill_ready) begin
      message_open = !host_fill_last;
      if (host_fill_last && access_behind) access_from = pclk_count;
      if (host_fill_last) access_behind = 1'b0;
    end else if (message_open && !access_behind) begin
      access_paused = 1'b1;
    end
    if (!rst_n) message_open = 1'b0;
  end

  always @(posedge pclk) begin
    int  taken;
    bit  bridge_reset;

    pclk_count++;
    if (!presetn) bridge_reset_edges = 3;
    bridge_reset = bridge_reset_edges > 0;
    if (bridge_reset) bridge_reset_edges--;

    if (apb_psel && !apb_penable) begin
      access_from = pclk_count - 1;
      access_limit = int'(pclk_count == access_done + 1);
      access_reset = !rst_n || bridge_reset;
      access_rss = apb_pwrite && apb_paddr >= ADDR_RSS && apb_paddr < ADDR_RSS + 12'h200;
      access_behind = access_rss && message_open;
      access_paused = 1'b0;
    end

    if (apb_psel && apb_penable && apb_pready) begin
      access_done = pclk_count;
      taken = int'(pclk_count - access_from);
      access_limit += access_rss ? RSS_WRITE_LIMIT : ACCESS_LIMIT;
      if (!access_reset && !access_rss && taken > access_max) access_max = taken;
      if (!access_reset && access_rss && !access_paused && taken > rss_write_max) rss_write_max = taken;
      if (!access_reset && !(access_rss && access_paused) && period_ns <= 0.889 && taken > access_limit) begin
        run::fail($sformatf("APB %s of %03h took %0d pclk cycles, limit %0d", direction(apb_pwrite), apb_paddr,
                            taken, access_limit));
      end
    end
  end

  // Ready after reset, the first clk edge with rst_n high counting as 1
  localparam int READY_CYCLES = 72;

  int unsigned since_release = 0;
  logic [2:0]  ready_seen = '0;
  int          ready_min = 0;
  int          ready_max = 0;

  always @(posedge clk) begin
    logic [2:0] ready;

    since_release = rst_n ? since_release + 1 : 0;
    ready = {host_fill_ready, req_ready[1], req_ready[0]};
    for (int k = 0; k < 3; k++) begin
      if (rst_n && ready[k] && !ready_seen[k]) begin
        ready_seen[k] = 1'b1;
        if (ready_min == 0 || since_release < ready_min) ready_min = since_release;
        if (since_release > ready_max) ready_max = since_release;
        if (since_release != READY_CYCLES) begin
          run::fail($sformatf("ready output %0d rose at cycle %0d after rst_n, not %0d", k, since_release,
                              READY_CYCLES));
        end
      end
    end
    if (!rst_n) ready_seen = '0;
  end

  typedef enum int {REG_ID, REG_CTRL, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_COUNTER, REG_RSS,
                    REG_NONE} register_t;

  function automatic register_t decode(logic [11:0] address, output int index);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    index = 0;
    if (word == ADDR_ID) return REG_ID;
    if (word == ADDR_CTRL) return REG_CTRL;
    if (word == ADDR_STATUS) return REG_STATUS;
    if (word == ADDR_BASE_LO) return REG_BASE_LO;
    if (word == ADDR_BASE_HI) return REG_BASE_HI;
    if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'(4 * COUNTERS)) begin
      index = int'(word - ADDR_COUNTERS) / 4;
      return REG_COUNTER;
    end
    if (word >= ADDR_RSS && word < ADDR_RSS + 12'h200) begin
      index = int'(word - ADDR_RSS) / 4;
      return REG_RSS;
    end
    return REG_NONE;
  endfunction

  function automatic int value_of_register(register_t kind, int index);
    case (kind)
      REG_CTRL:    return VALUE_CTRL;
      REG_BASE_LO: return VALUE_BASE_LO;
      REG_BASE_HI: return VALUE_BASE_HI;
      REG_RSS:     return VALUE_RSS + index;
      default:     return -1;
    endcase
  endfunction

  function automatic logic [31:0] stored_bits(register_t kind, logic [31:0] data);
    case (kind)
      REG_CTRL:    return data & 32'h1;
      REG_BASE_LO: return data & 32'hF800_0000;
      REG_RSS:     return data & 32'hFFF;
      default:     return data;
    endcase
  endfunction

  // Writes may act from the start of the transfer
  function automatic void apb_begin();
    register_t kind;
    int        index;
    int        which;
    kind = decode(apb_transfer.address, index);
    which = value_of_register(kind, index);
    if (apb_transfer.write && which >= 0) begin
      value_begin(which, stored_bits(kind, apb_transfer.data), cycle);
    end
  endfunction

  function automatic string direction(logic write);
    return write ? "write" : "read";
  endfunction

  function automatic void apb_finish(logic error, logic [31:0] data, bit abandoned);
    register_t kind;
    int        index;
    int        which;
    bit        expect_error;
    bit        applied;

    kind = decode(apb_transfer.address, index);
    which = value_of_register(kind, index);
    apb_results.push_back('{error: error, data: data, abandoned: abandoned});

    if (abandoned) begin
      if (apb_transfer.write && which >= 0) begin
        value_end(which, apb_start, 1'b0, 1'b1, cycle);
      end
      if (apb_transfer.write && kind == REG_COUNTER) begin
        counter_clears[index].push_back('{low: apb_start, high: cycle + ABANDON_SLACK,
                                          certain: 1'b0});
      end
      return;
    end

    expect_error = kind == REG_NONE || (apb_transfer.write && (kind == REG_ID || kind == REG_STATUS))
                   || (!apb_transfer.write && kind == REG_RSS);
    if (apb_overlap && !error) begin
      run::fail($sformatf("APB %s of %03h overlapped by a core reset completed without pslverr",
                     direction(apb_transfer.write), apb_transfer.address));
    end else if (!apb_overlap && !apb_sweep && error != expect_error) begin
      run::fail($sformatf("APB %s of %03h: pslverr %0d, expected %0d", direction(apb_transfer.write),
                     apb_transfer.address, error, expect_error));
    end else if (apb_sweep && !error && expect_error) begin
      run::fail($sformatf("APB access of %03h completed without pslverr", apb_transfer.address));
    end
    if (error && !apb_transfer.write && data != 0) begin
      run::fail($sformatf("APB read of %03h with pslverr returned %08h, not zero", apb_transfer.address, data));
    end

    applied = apb_transfer.write && !error;
    if (apb_transfer.write && which >= 0) begin
      value_end(which, apb_start, applied, 1'b0, cycle);
    end
    if (applied && kind == REG_COUNTER) begin
      counter_clears[index].push_back('{low: apb_start, high: cycle, certain: 1'b1});
    end

    if (!apb_transfer.write && !error) begin
      check_read(kind, index, data);
    end
  endfunction

  function automatic void check_read(register_t kind, int index, logic [31:0] data);
    bit good;
    case (kind)
      REG_ID:      good = data == ID_VALUE;
      REG_STATUS:  good = data == 32'd1;
      REG_CTRL:    good = value_allowed(VALUE_CTRL, data, 32'hFFFF_FFFF, apb_start, cycle);
      REG_BASE_LO: good = value_allowed(VALUE_BASE_LO, data, 32'hFFFF_FFFF, apb_start, cycle);
      REG_BASE_HI: good = value_allowed(VALUE_BASE_HI, data, 32'hFFFF_FFFF, apb_start, cycle);
      REG_COUNTER: good = counter_allowed(index, data, apb_start, cycle);
      default:     good = 1'b0;
    endcase
    if (!good) begin
      run::fail($sformatf("APB read of %03h returned %08h", apb_transfer.address, data));
    end
  endfunction

  // A master in reset drops psel at once. A presetn pulse that no pclk edge
  // samples is never seen by apb_edge, so a test that makes one calls this.
  function automatic void apb_master_reset();
    if (apb_state != APB_IDLE) begin
      apb_finish(1'b0, '0, 1'b1);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_state = APB_IDLE;
  endfunction

  task automatic apb_post(logic write, logic [11:0] address, logic [31:0] data);
    apb_queue.push_back('{write: write, address: address, data: data});
    apb_posted++;
  endtask

  task automatic apb_wait(output apb_result_t result);
    int limit;
    limit = 0;
    while (apb_results.size() < apb_posted) begin
      @(negedge clk);
      limit++;
      if (limit > 40000) run::fail("APB transfer never finished");
    end
    result = apb_results[apb_posted - 1];
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error);
    apb_result_t result;
    apb_post(1'b1, address, data);
    apb_wait(result);
    error = result.error;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    apb_result_t result;
    apb_post(1'b0, address, 32'd0);
    apb_wait(result);
    data = result.data;
    error = result.error;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error || data != value) begin
      run::fail($sformatf("APB read of %03h gave %08h (pslverr %0d), expected %08h", address, data,
                     error, value));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value);
    logic error;
    apb_write(address, value, error);
    if (error) run::fail($sformatf("APB write of %03h got pslverr", address));
  endtask

  // ====================================================================
  // Test steps
  // ====================================================================

  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit quiet();
    if (pipe_busy[0] || pipe_busy[1] || pipe_queue[0].size() > 0 || pipe_queue[1].size() > 0) return 1'b0;
    if (pipe_generate[0] || pipe_generate[1]) return 1'b0;
    if (waiting.size() > 0) return 1'b0;
    if (fill_busy || fill_queue.size() > 0 || answers.size() > 0) return 1'b0;
    if (host_fetch_valid) return 1'b0;
    if (apb_state != APB_IDLE || apb_queue.size() > 0) return 1'b0;
    return settled(cycle);
  endfunction

  task automatic settle();
    int calm;
    int limit;
    calm = 0;
    limit = 0;
    while (calm < 24) begin
      @(negedge clk);
      calm = quiet() ? calm + 1 : 0;
      limit++;
      if (limit > 30000) run::fail("block does not settle within 30000 cycles");
    end
    host::check_misses();
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!(req_ready[0] && req_ready[1] && host_fill_ready) || sweeping) begin
      @(negedge clk);
      limit++;
      if (limit > 1000) run::fail("ready does not rise after reset");
    end
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    step(low_cycles);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic lookup(int pipe, request_t request);
    pipe_queue[pipe].push_back(request);
  endtask

  // One lookup on an otherwise idle block
  task automatic single(int pipe, request_t request, output logic [1:0] status, output int latency);
    int serial;
    int limit;
    settle();
    serial = result_serial;
    lookup(pipe, request);
    limit = 0;
    while (result_serial == serial) begin
      @(negedge clk);
      limit++;
      if (limit > 2000) run::fail("single lookup has no result");
    end
    status = last_status;
    latency = last_latency;
  endtask

  task automatic stop_traffic();
    pipe_generate[0] = 1'b0;
    pipe_generate[1] = 1'b0;
  endtask

  task automatic start_traffic(int gap);
    pipe_gap[0] = gap;
    pipe_gap[1] = gap;
    pipe_generate[0] = 1'b1;
    pipe_generate[1] = 1'b1;
  endtask

  // Prefetches with at most three misses open per slice, so that none is
  // turned away for want of an entry. Leftovers are retried.
  task automatic warm(logic [18:0] buckets [$]);
    logic [18:0] todo [$];
    logic [18:0] issued_bucket [SLICES][$];
    logic [31:0] issued_cycle [SLICES][$];
    int          pipe;

    todo = buckets;
    pipe = 0;
    for (int round = 0; round < 4 && todo.size() > 0; round++) begin
      foreach (todo[i]) begin
        int open;
        int limit;
        request_t request;
        limit = 0;
        forever begin
          int s;
          s = int'(todo[i][2:0]);
          while (issued_bucket[s].size() > 0
                 && (pending(issued_bucket[s][0]) || holds(issued_bucket[s][0])
                     || cycle - issued_cycle[s][0] > 300)) begin
            void'(issued_bucket[s].pop_front());
            void'(issued_cycle[s].pop_front());
          end
          open = pending_in_slice(todo[i][2:0]) + issued_bucket[s].size();
          if (open < 3) break;
          @(negedge clk);
          limit++;
          if (limit > 20000) run::fail("warm-up makes no progress");
        end
        request = host::absent_request(todo[i], -1);
        request.prefetch = 1'b1;
        lookup(pipe, request);
        issued_bucket[todo[i][2:0]].push_back(todo[i]);
        issued_cycle[todo[i][2:0]].push_back(cycle);
        pipe = 1 - pipe;
        while (pipe_queue[0].size() + pipe_queue[1].size() > 2) @(negedge clk);
      end
      settle();
      begin
        logic [18:0] left [$];
        foreach (todo[i]) begin
          if (!holds(todo[i])) left.push_back(todo[i]);
        end
        todo = left;
      end
    end
    if (todo.size() > 0) run::fail($sformatf("%0d buckets could not be warmed", todo.size()));
  endtask

  function automatic int base_latency(logic [18:0] bucket);
    return bucket[0] ? 9 : 7;
  endfunction

  function automatic bit set_tied(logic [18:0] bucket);
    return tied(history[set_index(bucket)][$].choice[0]) && history[set_index(bucket)][$].choice[0].valid;
  endfunction

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_workload();
    logic [18:0] buckets [$];
    logic [31:0] first_cycle;
    logic [31:0] last_cycle;
    int unsigned first_count;
    int unsigned last_count;
    real         rate;

    answer_low = 1;
    answer_high = 8;
    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < SETS; set++) begin
        logic [18:0] bucket;
        bucket = host::bucket_at(s, set, run::below(1024));
        void'(host::make_bucket(bucket, 1 + run::below(4), 0));
        buckets.push_back(bucket);
      end
    end
    warm(buckets);

    foreach (buckets[i]) host::add_rules_to_pool(buckets[i]);
    start_traffic(0);
    step(200);

    first_cycle = cycle;
    first_count = accepted_count;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    step(3000);
    last_cycle = cycle;
    last_count = accepted_count;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    stop_traffic();
    settle();

    rate = real'(last_count - first_count) / real'(last_cycle - first_cycle);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 1.9) run::fail($sformatf("sustained rate %0.3f lookups per cycle is below 1.9", rate));
  endtask

  // Every slice holds a plain set and a tied one. East slices get a
  // four-way tie, the case that sets the worst uncontended hit.
  task automatic test_latency();
    logic [18:0] plain [SLICES];
    logic [18:0] tie [SLICES];
    logic [18:0] other;
    logic [1:0]  status;
    int          latency;
    int          worst;
    int          worst_slice;
    request_t    request;

    answer_low = 2;
    answer_high = 6;
    worst = 0;
    worst_slice = -1;
    for (int s = 0; s < SLICES; s++) begin
      plain[s] = host::bucket_at(s, 5 + s, run::below(1024));
      void'(host::make_bucket(plain[s], 3, 0));
      tie[s] = host::bucket_at(s, 20 + s, run::below(1024));
      void'(host::make_bucket(tie[s], s % 2 == 1 ? 4 : 3, s % 2 == 1 ? 4 : 2));
    end

    // First lookup of each bucket misses on an empty set
    for (int s = 0; s < SLICES; s++) begin
      single(s % 2, host::rule_request(plain[s], host::first_way(plain[s])), status, latency);
      expect_single(s % 2, status, latency, MISS, base_latency(plain[s]), "miss, empty set");
      single(1 - s % 2, host::rule_request(tie[s], host::first_way(tie[s])), status, latency);
      expect_single(1 - s % 2, status, latency, MISS, base_latency(tie[s]), "miss, empty set");
    end
    settle();

    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (!host_table[int'(plain[s])].present[w]) continue;
          single(p, host::rule_request(plain[s], w), status, latency);
          expect_single(p, status, latency, HIT, base_latency(plain[s]), "hit");
          if (latency > worst) begin
            worst = latency;
            worst_slice = s;
          end
        end
        single(p, host::absent_request(plain[s], host::first_way(plain[s])), status, latency);
        expect_single(p, status, latency, NO_RULE, base_latency(plain[s]), "no rule, candidate");
        single(p, host::absent_request(plain[s], -1), status, latency);
        expect_single(p, status, latency, NO_RULE, base_latency(plain[s]), "no rule");

        // Tied sets take three more cycles, whatever the status
        if (!set_tied(tie[s])) run::fail("bench: tied bucket is not installed as tied");
        for (int w = 0; w < WAYS; w++) begin
          if (!host_table[int'(tie[s])].present[w]) continue;
          single(p, host::rule_request(tie[s], w), status, latency);
          expect_single(p, status, latency, HIT, base_latency(tie[s]) + 3, "hit, tied set");
          if (latency > worst) begin
            worst = latency;
            worst_slice = s;
          end
        end
        single(p, host::absent_request(tie[s], host::first_way(tie[s])), status, latency);
        expect_single(p, status, latency, NO_RULE, base_latency(tie[s]) + 3, "no rule, tied set");
        single(p, host::absent_request(tie[s], -1), status, latency);
        expect_single(p, status, latency, NO_RULE, base_latency(tie[s]) + 3, "no rule, tied set");
      end
    end

    // A miss on a tied set. Its answer is held so the set stays tied.
    other = {tie[7][18:9] ^ 10'h155, tie[7][8:0]};
    void'(host::make_bucket(other, 2, 0));
    answer_hold[int'(other)] = 1'b1;
    settle();
    request = host::rule_request(other, host::first_way(other));
    lookup(1, request);
    begin
      int serial;
      serial = result_serial;
      while (result_serial == serial) @(negedge clk);
    end
    expect_single(1, last_status, last_latency, MISS, base_latency(other) + 3, "miss, tied set");
    answer_hold.delete(int'(other));
    settle();

    $display("worst uncontended hit: %0d cycles, slice %0d", worst, worst_slice);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 12) run::fail($sformatf("worst uncontended hit takes %0d cycles, limit 12", worst));
    if (worst_slice % 2 != 1) run::fail("bench: the worst hit was not measured in an east slice");
  endtask

  // Latency counts from the edge that accepts the lookup at the port, so
  // a lookup on an idle block must also be accepted at the first edge
  // that presents it
  function automatic void expect_single(int pipe, logic [1:0] status, int latency, logic [1:0] want,
                                        int cycles, string what);
    if (offer_wait[pipe] != 0) begin
      run::fail($sformatf("%s: pipe %0d lookup on an idle block waited %0d cycles for ready", what, pipe,
                          offer_wait[pipe]));
    end else if (status != want) begin
      run::fail($sformatf("%s: status %0d, expected %0d", what, status, want));
    end else if (latency != cycles) begin
      run::fail($sformatf("%s: latency %0d cycles, expected %0d", what, latency, cycles));
    end
  endfunction

  task automatic test_miss_fetch();
    logic [18:0] bucket;

    // Two or three buckets on each of six sets per slice, more on the west
    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < 6; set++) begin
        for (int k = 0; k < 2 + (s % 2 == 0 ? 1 : 0); k++) begin
          bucket = host::bucket_at(s, set * 7, k * 101 + run::below(100));
          void'(host::make_bucket(bucket, run::below(5), run::below(2) * 2));
          host::add_to_pool(bucket);
          if (s % 2 == 0) host::add_to_pool(bucket);
        end
      end
    end

    fetch_ready_percent = 35;
    fill_gap_percent = 40;
    answer_low = 1;
    answer_high = 90;
    prefetch_percent = 25;
    start_traffic(30);
    step(2500);
    stop_traffic();
    fetch_ready_percent = 100;
    settle();

    // Ready mostly low, both pipes at full rate
    fetch_ready_percent = 8;
    fill_gap_percent = 10;
    prefetch_percent = 10;
    start_traffic(0);
    step(1000);
    stop_traffic();
    fetch_ready_percent = 100;
    settle();
    if (fetch_count < 40) run::fail($sformatf("only %0d fetches were made", fetch_count));
  endtask

  task automatic test_update_race();
    logic [18:0] steady [SLICES];
    logic [18:0] tied_bucket [SLICES];
    logic [18:0] fill_a;
    logic [18:0] fill_b;
    logic [18:0] held;
    logic [18:0] intruder;
    logic [18:0] stale_list [$];
    logic [18:0] warm_list [$];
    logic [18:0] bogus;
    logic [18:0] named;
    logic [1:0]  status;
    int          latency;
    logic [7:0]  tag;

    answer_low = 4;
    answer_high = 30;
    fill_gap_percent = 10;
    for (int s = 0; s < SLICES; s++) begin
      steady[s] = host::bucket_at(s, 12 + s, 77);
      void'(host::make_bucket(steady[s], 3, 0));
      tied_bucket[s] = host::bucket_at(s, 40 - s, 300);
      void'(host::make_bucket(tied_bucket[s], 4, 2 + s % 3));
      warm_list.push_back(steady[s]);
      warm_list.push_back(tied_bucket[s]);
    end
    fill_a = host::bucket_at(2, 33, 10);
    void'(host::make_bucket(fill_a, 2, 0));
    fill_b = host::bucket_at(2, 33, 11);
    void'(host::make_bucket(fill_b, 2, 0));
    held = host::bucket_at(6, 50, 500);
    void'(host::make_bucket(held, 3, 3));
    intruder = host::bucket_at(6, 50, 501);
    void'(host::make_bucket(intruder, 2, 0));
    warm_list.push_back(held);
    warm(warm_list);

    for (int s = 0; s < SLICES; s++) begin
      host::add_to_pool(steady[s]);
      host::add_to_pool(tied_bucket[s]);
      pool.push_back(host::absent_request(tied_bucket[s], host::first_way(tied_bucket[s])));
    end
    host::add_to_pool(fill_a);
    host::add_to_pool(fill_b);
    host::add_to_pool(held);
    host::add_to_pool(held);
    start_traffic(20);

    // Updates race the lookups and the fills of their sets. The intruder
    // is never cached, and its set holds a tied bucket.
    for (int i = 0; i < 64; i++) begin
      step(15 + run::below(30));
      case (run::below(6))
        0, 1:    host::update_bucket(steady[run::below(SLICES)]);
        2, 3:    host::update_bucket(tied_bucket[run::below(SLICES)]);
        4:       host::update_bucket(fill_a);
        default: host::update_bucket(intruder);
      endcase
    end
    stop_traffic();
    settle();
    for (int w = 0; w < WAYS; w++) begin
      if (!host_table[int'(held)].present[w]) continue;
      single(w % 2, host::rule_request(held, w), status, latency);
      if (status != HIT) run::fail("UPDATE of an uncached bucket disturbed the tied bucket of its set");
    end

    // All four entries of every slice pending, then UPDATEs of half of
    // their buckets. The FILLs answering the fetches from before those
    // UPDATEs are dropped.
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < MISS_ENTRIES; k++) begin
        logic [18:0] bucket;
        bucket = host::bucket_at(s, 56 + k, 900 + k);
        void'(host::make_bucket(bucket, 2, 0));
        answer_hold[int'(bucket)] = 1'b1;
        stale_list.push_back(bucket);
        lookup(k % 2, host::rule_request(bucket, host::first_way(bucket)));
      end
    end
    foreach (stale_list[i]) wait_fetch(stale_list[i]);
    foreach (stale_list[i]) begin
      if (run::chance(50)) host::update_bucket(stale_list[i]);
    end
    while (fill_queue.size() > 0 || fill_busy) @(negedge clk);
    step(40);
    answer_hold.delete();
    settle();
    for (int round = 0; round < 2; round++) begin
      foreach (stale_list[i]) begin
        lookup(i % 2, host::rule_request(stale_list[i], host::first_way(stale_list[i])));
      end
      settle();
    end

    // FILL naming a free entry
    bogus = host::bucket_at(4, 60, 1);
    void'(host::make_bucket(bogus, 2, 0));
    host::push_fill({3'b000, 3'd4, 2'd2}, bogus);
    settle();
    single(0, host::rule_request(bogus, host::first_way(bogus)), status, latency);
    if (status != MISS) run::fail("FILL naming a free entry was installed");
    settle();

    // FILL naming an entry that is pending for another bucket
    named = host::bucket_at(0, 9, 33);
    void'(host::make_bucket(named, 2, 0));
    bogus = host::bucket_at(0, 10, 34);
    void'(host::make_bucket(bogus, 2, 0));
    answer_hold[int'(named)] = 1'b1;
    lookup(0, host::rule_request(named, host::first_way(named)));
    wait_fetch(named);
    tag = fetch_tag_of[int'(named)];
    host::push_fill(tag, bogus);
    while (fill_queue.size() > 0 || fill_busy) @(negedge clk);
    step(40);
    if (holds(bogus) || !pending(named)) run::fail("bench: FILL for another bucket was not dropped");
    answer_hold.delete(int'(named));
    settle();
    single(1, host::rule_request(named, host::first_way(named)), status, latency);
    if (status != HIT) run::fail("entry lost its bucket after a FILL for another bucket");
    single(1, host::rule_request(bogus, host::first_way(bogus)), status, latency);
    if (status != MISS) run::fail("FILL for another bucket was installed");
    settle();

    for (int s = 0; s < SLICES; s++) case_fill_ahead((s + 6) % SLICES);
    case_update_every_set(0);
    case_update_every_set(5);
  endtask

  // Every set of the slice in turn holds a tied bucket, whose lookups
  // take four S1 slots each, and both pipes look up its rules in every
  // cycle while an UPDATE of the bucket goes in. The set must be blocked
  // for the drain to end, because the stream alone keeps S2 busy on it.
  // The scoreboard then holds every lookup accepted 32 cycles after the
  // last beat to the new version. Each set has its own blocked bit, so all
  // 64 are taken.
  task automatic case_update_every_set(int slice);
    logic [18:0] buckets [$];
    int          late;

    for (int set = 0; set < SETS; set++) begin
      logic [18:0] bucket;
      bucket = host::bucket_at(slice, set, 830 + set % 5);
      void'(host::make_bucket(bucket, 4, 2));
      buckets.push_back(bucket);
    end
    warm(buckets);

    foreach (buckets[i]) begin
      if (!set_tied(buckets[i])) run::fail("bench: bucket is not installed as tied");
      pool.delete();
      host::add_rules_to_pool(buckets[i]);
      outcomes.delete();
      recording = 1'b1;
      start_traffic(0);
      step(6 + run::below(6));
      host::commit(buckets[i]);
      host::send_update(buckets[i]);
      wait_stream();
      step(2 * SETTLE);
      stop_traffic();
      wait_lookups();
      recording = 1'b0;

      late = 0;
      foreach (outcomes[k]) begin
        if (outcomes[k].accepted >= last_taken + SETTLE) late++;
      end
      if (late < 4) begin
        run::fail($sformatf("bench: only %0d lookups of set %0d:%0d accepted after its UPDATE settled",
                            late, slice, i));
      end
    end
    pool.delete();
  endtask

  // The host moves an uncached bucket to versions 4 and 5 while both
  // UPDATEs are still queued in it. A miss fetches version 5, and its FILL
  // enters the stream ahead of them. UPDATE 4 must then be dropped and
  // UPDATE 5 installed, and no key may go back a version on either pipe.
  task automatic case_fill_ahead(int slice);
    logic [18:0] bucket;
    contents_t   contents;
    message_t    older;
    message_t    equal;
    request_t    keys [$];
    logic [3:0]  newest [int];
    int          hits;

    bucket = host::bucket_at(slice, 47, 620);
    contents = host::make_bucket(bucket, 3, 0);
    contents.version = 32'd3;
    host_table[int'(bucket)] = contents;
    host::commit(bucket);
    older = encode(TYPE_UPDATE, 8'h00, host_table[int'(bucket)]);
    host::commit(bucket);
    equal = encode(TYPE_UPDATE, 8'h00, host_table[int'(bucket)]);
    for (int w = 0; w < WAYS; w++) begin
      if (host_table[int'(bucket)].present[w]) keys.push_back(host::rule_request(bucket, w));
    end
    settle();

    // Lookups of the keys on both pipes through the whole case
    pool = keys;
    outcomes.delete();
    recording = 1'b1;
    start_traffic(70);
    wait_fetch(bucket);
    wait_answered();
    wait_stream();
    step(2 * SETTLE);
    expect_version(bucket, keys, "FILL of version 5");

    host::push_message(older, 1'b0, 8'h00);
    wait_stream();
    step(2 * SETTLE);
    expect_version(bucket, keys, "UPDATE of version 4 after the FILL of version 5");

    host::push_message(equal, 1'b0, 8'h00);
    wait_stream();
    step(2 * SETTLE);
    expect_version(bucket, keys, "UPDATE of version 5 after the FILL of version 5");
    stop_traffic();
    settle();
    recording = 1'b0;

    // Versions per key and pipe, from the queues' upper bits
    hits = 0;
    foreach (outcomes[i]) begin
      int key;
      logic [3:0] returned;
      if (outcomes[i].status != HIT) continue;
      hits++;
      key = int'(outcomes[i].key_id) * 2 + int'(outcomes[i].pipe);
      returned = outcomes[i].queue[11:8];
      if (returned != 4'd5) begin
        run::fail($sformatf("pipe %0d key %0d accepted at %0d returned version %0d, expected 5",
                            outcomes[i].pipe, outcomes[i].key_id, outcomes[i].accepted, returned));
      end
      if (newest.exists(key) && newer(newest[key], returned)) begin
        run::fail($sformatf("pipe %0d key %0d went back from version %0d to %0d", outcomes[i].pipe,
                            outcomes[i].key_id, newest[key], returned));
      end
      newest[key] = returned;
    end
    if (hits < 30) run::fail($sformatf("bench: only %0d hits on the bucket of version 5", hits));
  endtask

  // Every key of the bucket hits with its queue of the latest version, on
  // both pipes, while the generated traffic goes on
  task automatic expect_version(logic [18:0] bucket, request_t keys [$], string what);
    foreach (keys[i]) begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0]  status;
        logic [11:0] queue;
        int          way;
        way = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (host_table[int'(bucket)].key_id[w] == keys[i].key_id) way = w;
        end
        ask_busy(p, keys[i], status, queue);
        if (status != HIT || queue != host_table[int'(bucket)].queue[way]) begin
          run::fail($sformatf("%s: pipe %0d key %0d returned status %0d queue %03h, expected queue %03h",
                              what, p, keys[i].key_id, status, queue, host_table[int'(bucket)].queue[way]));
        end
      end
    end
  endtask

  // One lookup queued ahead of the generated traffic of its pipe
  task automatic ask_busy(int pipe, request_t request, output logic [1:0] status,
                          output logic [11:0] queue);
    logic [15:0] handle;
    int unsigned taken;
    int          limit;

    taken = queued_taken[pipe] + 32'(pipe_queue[pipe].size()) + 1;
    lookup(pipe, request);
    limit = 0;
    while (queued_taken[pipe] != taken) begin
      @(negedge clk);
      limit++;
      if (limit > 2000) run::fail("bench: lookup never presented");
    end
    handle = given_handle[pipe];
    while (!waiting.exists(key_of_result(pipe, handle))) begin
      @(negedge clk);
      limit++;
      if (limit > 4000) run::fail("bench: lookup never accepted");
    end
    while (waiting.exists(key_of_result(pipe, handle))) begin
      @(negedge clk);
      limit++;
      if (limit > 6000) run::fail("lookup has no result");
    end
    {status, queue} = result_of[key_of_result(pipe, handle)];
  endtask

  task automatic wait_fetch(logic [18:0] bucket);
    int limit;
    limit = 0;
    while (!pending(bucket)) begin
      @(negedge clk);
      limit++;
      if (limit > 3000) run::fail($sformatf("no fetch for bucket %05h", bucket));
    end
  endtask

  task automatic test_hotspot();
    logic [18:0] bucket;
    logic [18:0] warm_list [$];

    // The far east slice, then the near west one. UPDATEs of cached
    // buckets race the lookups waiting in the queue.
    for (int hot = 0; hot < 2; hot++) begin
      int slice;
      int cycles;
      slice = hot == 0 ? 7 : 0;
      pool.delete();
      warm_list.delete();
      for (int set = 0; set < 12; set++) begin
        bucket = host::bucket_at(slice, set * 5, 200 + set);
        void'(host::make_bucket(bucket, 1 + run::below(4), set % 4 == 1 ? 2 : 0));
        host::add_to_pool(bucket);
        host::add_to_pool(bucket);
        if (set % 2 == 0) warm_list.push_back(bucket);
        if (set % 3 == 0) begin
          bucket = host::bucket_at(slice, set * 5, 600 + set);
          void'(host::make_bucket(bucket, 2, 0));
          host::add_to_pool(bucket);
        end
      end
      warm(warm_list);
      answer_low = 2;
      answer_high = 20;
      fetch_ready_percent = 70;
      prefetch_percent = 10;
      start_traffic(0);
      cycles = 0;
      while (cycles < (hot == 0 ? 1500 : 1000)) begin
        int pause;
        pause = 40 + run::below(40);
        step(pause);
        cycles += pause;
        host::update_bucket(warm_list[run::below(warm_list.size())]);
      end

      // Both pipes on one set while it is updated. Every UPDATE must take
      // effect within 32 cycles of its last beat all the same.
      pool.delete();
      host::add_to_pool(warm_list[0]);
      pool.push_back(host::absent_request(warm_list[0], host::first_way(warm_list[0])));
      for (int i = 0; i < 8; i++) begin
        step(40 + run::below(30));
        host::update_bucket(warm_list[0]);
      end
      stop_traffic();
      fetch_ready_percent = 100;
      settle();
    end

    case_result_pipes(7);
  endtask

  // --------------------------------------------------------------------
  // Results of both pipes in one result buffer
  // --------------------------------------------------------------------

  // Pipe 0 sends lookups of tied sets to three slices, four lookups to
  // the slice under test and then a steady stream to the four others.
  // The tied lookups leave late, so the four results meet them and the
  // stream at the pipe's output and wait in the slice's result buffer. A
  // pipe 1 lookup to the slice, sent once pipe 0 has moved on, must pass
  // the results of pipe 0 still waiting there. Each pipe's results from
  // the slice keep their order, which the scoreboard checks throughout.
  task automatic case_result_pipes(int slice);
    logic [18:0] target;
    logic [18:0] tied_store [3];
    logic [18:0] stream [4];
    logic [18:0] warm_list [$];
    request_t    keys [$];
    int          others [$];
    int          overtaken;

    for (int s = 1; s < SLICES; s++) others.push_back((slice + s) % SLICES);
    target = host::bucket_at(slice, 61, 700);
    void'(host::make_bucket(target, 4, 0));
    warm_list.push_back(target);
    for (int i = 0; i < 3; i++) begin
      tied_store[i] = host::bucket_at(others[2 * i], 61, 701 + i);
      void'(host::make_bucket(tied_store[i], 4, 2));
      warm_list.push_back(tied_store[i]);
    end
    for (int i = 0; i < 4; i++) begin
      stream[i] = host::bucket_at(others[i < 3 ? 2 * i + 1 : 6], 62, 710 + i);
      void'(host::make_bucket(stream[i], 4, 0));
      warm_list.push_back(stream[i]);
    end
    warm(warm_list);
    foreach (tied_store[i]) begin
      if (!set_tied(tied_store[i])) run::fail("bench: store bucket is not installed as tied");
    end
    for (int w = 0; w < WAYS; w++) keys.push_back(host::rule_request(target, w));
    settle();

    outcomes.delete();
    recording = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++) lookup(0, host::rule_request(tied_store[k % 3], k / 3 % WAYS));
      for (int k = 0; k < 4; k++) lookup(0, keys[k]);
      for (int k = 0; k < 16; k++) lookup(0, host::rule_request(stream[k % 4], k / 4));
      while (pipe_queue[0].size() > 16) @(negedge clk);
      lookup(1, keys[round]);
      while (pipe_queue[0].size() > 0) @(negedge clk);
    end
    wait_lookups();
    recording = 1'b0;

    // A probe that waited behind older results of pipe 0 never passes one
    overtaken = 0;
    foreach (outcomes[i]) begin
      if (outcomes[i].pipe != 1'b1) continue;
      foreach (outcomes[j]) begin
        if (outcomes[j].pipe == 1'b0 && outcomes[j].hash[2:0] == 3'(slice)
            && outcomes[j].accepted < outcomes[i].accepted && outcomes[j].sampled > outcomes[i].sampled) begin
          overtaken++;
        end
      end
    end
    if (overtaken == 0) begin
      run::fail($sformatf("pipe 1 results from slice %0d never passed a waiting result of pipe 0", slice));
    end

    // A backlog of the other slices at the pipe's output, built by tied
    // lookups, then bursts of four lookups to the slice. The burst waits
    // in the slice's buffer until it holds four results of pipe 0, which
    // must leave in order.
    for (int k = 0; k < 15; k++) lookup(0, host::rule_request(tied_store[k / 5], k % WAYS));
    for (int k = 0; k < 96; k++) begin
      if (k >= 24 && k % 24 < 4) begin
        lookup(0, keys[k % 4]);
      end else begin
        lookup(0, host::rule_request(stream[k % 4], k / 4 % WAYS));
      end
    end
    while (pipe_queue[0].size() > 0) @(negedge clk);
    wait_lookups();
  endtask

  task automatic test_core_reset();
    logic [18:0] bucket;
    logic [18:0] warm_list [$];
    apb_result_t result;

    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < 3; set++) begin
        bucket = host::bucket_at(s, set * 9 + s, 40 + set);
        void'(host::make_bucket(bucket, 1 + run::below(4), 0));
        host::add_to_pool(bucket);
        if (set == 0) warm_list.push_back(bucket);
        bucket = host::bucket_at(s, set * 9 + s, 80 + set);
        void'(host::make_bucket(bucket, 2, 0));
        host::add_to_pool(bucket);
      end
    end
    warm(warm_list);

    // Reset in mid-message, with fetches outstanding and an APB write open.
    // RSS entries written before it must read back as queue 0 after it.
    answer_low = 10;
    answer_high = 60;
    fetch_ready_percent = 40;
    fill_gap_percent = 30;
    prefetch_percent = 15;
    start_traffic(30);
    foreach (pool[i]) begin
      apb_post(1'b1, ADDR_RSS + 12'(64 * pool[i].hash[2:0] + 4 * pool[i].hash[31:28]),
               32'(1 + run::below(4095)));
    end
    step(500);
    while (apb_queue.size() > 0 || apb_state != APB_IDLE) @(negedge clk);
    wait_answers();
    fill_pause_after = 3;
    wait_pause();
    apb_post(1'b1, ADDR_BASE_HI, 32'h1234_5678);
    while (apb_state == APB_IDLE) @(negedge clk);
    #2.0 rst_n = 1'b0;
    step(12);
    fill_pause = 1'b0;
    #0.3 rst_n = 1'b1;
    apb_wait(result);
    wait_ready();
    step(600);
    stop_traffic();
    fetch_ready_percent = 100;
    settle();
    expect_read(ADDR_BASE_HI, 32'd0);
    read_counters();

    // Reset between messages, with requests waiting on both pipes for the
    // first cycle of ready, and registers set away from their reset values
    expect_write(ADDR_BASE_LO, 32'hA800_0000);
    expect_write(ADDR_BASE_HI, 32'h0000_5A5A);
    expect_write(ADDR_CTRL, 32'd1);
    core_reset_held();
    settle();
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_BASE_LO, 32'd0);
    expect_read(ADDR_BASE_HI, 32'd0);
    read_counters();

    // Short reset under full load
    fetch_ready_percent = 30;
    start_traffic(0);
    step(300);
    core_reset(3);
    wait_ready();
    step(500);
    stop_traffic();
    fetch_ready_percent = 100;
    settle();
    expect_read(ADDR_STATUS, 32'd1);
    read_counters();

    // Resets while both pipes hit one bucket of slice 0 in every cycle, so
    // that a lookup is between S2 and S3 at the reset edge
    bucket = host::bucket_at(0, 50, 90);
    void'(host::make_bucket(bucket, 2, 0));
    warm_list.delete();
    warm_list.push_back(bucket);
    for (int delay = 0; delay < 4; delay++) begin
      warm(warm_list);
      pool.delete();
      host::add_rules_to_pool(bucket);
      start_traffic(0);
      step(40 + delay);
      core_reset(2 + delay);
      wait_ready();
      stop_traffic();
      settle();
    end

    case_reset_restart();
    case_sweep_ends();
    case_reset_edge();
  endtask

  // Buckets cached in the first and the last set of a west and an east
  // slice before a reset must miss after it. Their lookups wait through
  // the reset and are taken from the first edge with ready high, just
  // after the sweep has written the last set.
  task automatic case_sweep_ends();
    logic [18:0] buckets [$];
    request_t    keys [$];
    int          sets [2];
    int          slices [2];
    logic [31:0] first_ready;

    slices = '{0, 7};
    sets = '{0, SETS - 1};
    foreach (slices[i]) begin
      foreach (sets[j]) begin
        logic [18:0] bucket;
        bucket = host::bucket_at(slices[i], sets[j], 860 + 2 * i + j);
        void'(host::make_bucket(bucket, 2, 0));
        buckets.push_back(bucket);
        keys.push_back(host::rule_request(bucket, host::first_way(bucket)));
      end
    end
    warm(buckets);
    foreach (keys[i]) begin
      expect_lookup(i % 2, keys[i], HIT, host_table[int'(buckets[i])].queue[host::first_way(buckets[i])],
                    "rule before the reset");
    end
    settle();

    outcomes.delete();
    recording = 1'b1;
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    step(3);
    foreach (keys[i]) lookup(i % 2, keys[i]);
    step(4);
    #0.3 rst_n = 1'b1;
    while (!(req_ready[0] || req_ready[1])) @(negedge clk);
    first_ready = cycle;
    wait_ready();
    while (pipe_queue[0].size() > 0 || pipe_queue[1].size() > 0) @(negedge clk);
    wait_lookups();
    recording = 1'b0;

    if (outcomes.size() != keys.size()) begin
      run::fail($sformatf("bench: %0d of %0d lookups held through the reset returned", outcomes.size(),
                          keys.size()));
    end
    foreach (outcomes[i]) begin
      if (outcomes[i].status != MISS) begin
        run::fail($sformatf("key %0d of set %0d:%0d accepted %0d cycles after ready rose returned status %0d, not a miss",
                            outcomes[i].key_id, outcomes[i].hash[2:0], outcomes[i].hash[8:3],
                            outcomes[i].accepted - first_ready, outcomes[i].status));
      end
    end
    settle();
  endtask

  // --------------------------------------------------------------------
  // Resets between clock edges
  // --------------------------------------------------------------------

  // rst_n falls at points spread over one clk cycle while both pipes offer
  // a lookup on every cycle, a message is on the fill stream and a fetch
  // waits at the port. core_edge flags any handshake at the first edge
  // with rst_n low. Then rst_n falls at points spread over the pclk cycle
  // in which the bridge has registered pready, so each transfer completes
  // with rst_n low and must fail with zero data.
  task automatic case_reset_edge();
    logic [18:0] buckets [$];
    apb_result_t result;
    int          open_all;
    int          open_result;

    pool.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < 4; set++) begin
        logic [18:0] bucket;
        bucket = host::bucket_at(s, 16 * set + 2 * s, 500 + set);
        void'(host::make_bucket(bucket, 2, 0));
        host::add_to_pool(bucket);
        buckets.push_back(bucket);
      end
    end

    // Core resets, 70 ps apart over the cycle
    prefetch_percent = 0;
    fill_gap_percent = 0;
    fetch_ready_percent = 0;
    start_traffic(0);
    open_all = 0;
    open_result = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      int limit;

      step(30 + run::below(8));
      limit = 0;
      while (!(host_fetch_valid && fill_busy)) begin
        while (fill_queue.size() < 4 * BEATS) host::send_update(buckets[run::below(buckets.size())]);
        @(negedge clk);
        limit++;
        if (limit > 2000) run::fail("bench: no fetch waiting and no message under way");
      end

      @(posedge clk);
      #(0.04 + 0.07 * attempt);
      if (req_valid[0] && req_ready[0] && req_valid[1] && req_ready[1] && host_fill_valid
          && host_fill_ready && host_fetch_valid) begin
        open_all++;
      end
      if (rsp_valid[0] || rsp_valid[1]) open_result++;
      rst_n = 1'b0;
      step(3);
      #0.3 rst_n = 1'b1;
      wait_ready();
    end
    stop_traffic();
    fetch_ready_percent = 100;
    settle();
    $display("reset edge: %0d of 12 core resets fell with every handshake open, %0d with a result out",
             open_all, open_result);
    if (open_all < 6 || open_result < 3) run::fail("bench: the core resets did not meet open handshakes");

    // APB transfers cut after pready is registered
    for (int attempt = 0; attempt < 14; attempt++) begin
      logic        write;
      logic [11:0] address;
      logic [31:0] data;

      write = attempt % 2 == 1;
      case (attempt % 6)
        0:       address = ADDR_ID;
        1:       address = ADDR_BASE_HI;
        2:       address = ADDR_STATUS;
        3:       address = ADDR_CTRL;
        4:       address = ADDR_BASE_HI;
        default: address = ADDR_COUNTERS + 12'(4 * COUNT_LOOKUP);
      endcase
      data = run::random32() | 32'h1;
      expect_write(ADDR_BASE_HI, run::random32() | 32'h8000_0000);

      apb_post(write, address, data);
      @(posedge apb_pready);
      #(0.1 + 0.6 * attempt);
      @(negedge clk);
      #0.2 rst_n = 1'b0;
      apb_wait(result);
      if (!result.error || result.data != '0) begin
        run::fail($sformatf("APB %s of %03h cut by rst_n after pready: pslverr %0d, data %08h",
                            direction(write), address, result.error, result.data));
      end
      step(2);
      #0.3 rst_n = 1'b1;
      wait_ready();
      step(24);
      expect_read(ADDR_CTRL, 32'd0);
      expect_read(ADDR_BASE_HI, 32'd0);
    end
  endtask

  // Each read is checked against the bench's own counts
  task automatic read_counters();
    logic [31:0] data;
    logic        error;
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), data, error);
      if (error) run::fail("counter read got pslverr");
    end
  endtask

  task automatic core_reset_held();
    request_t    west;
    request_t    east;
    logic [18:0] bucket;

    bucket = host::bucket_at(6, 63, 7);
    void'(host::make_bucket(bucket, 2, 0));
    west = host::rule_request(bucket, host::first_way(bucket));
    bucket = host::bucket_at(3, 63, 7);
    void'(host::make_bucket(bucket, 2, 0));
    east = host::rule_request(bucket, host::first_way(bucket));

    @(negedge clk);
    #0.2 rst_n = 1'b0;
    step(3);
    lookup(0, west);
    lookup(1, east);
    host::send_update(bucket);
    step(10);
    apb_post(1'b0, ADDR_STATUS, 32'd0);
    #0.3 rst_n = 1'b1;
    while (!(req_ready[0] || req_ready[1])) @(negedge clk);
    step(2);
    if (waiting.size() != 2) run::fail("requests held through reset were not taken on the first ready cycle");
    wait_ready();
  endtask

  task automatic wait_answers();
    int limit;
    limit = 0;
    while (answers.size() == 0) begin
      @(negedge clk);
      limit++;
      if (limit > 5000) run::fail("bench: no fetch outstanding to reset against");
    end
  endtask

  task automatic wait_pause();
    int limit;
    limit = 0;
    while (!(fill_pause && fill_mid)) begin
      @(negedge clk);
      limit++;
      if (limit > 5000) run::fail("bench: fill source never paused in mid-message");
    end
  endtask

  task automatic test_apb_reset();
    logic [18:0] bucket;
    logic [18:0] warm_list [$];
    logic [31:0] data;
    logic [31:0] stored;
    logic        error;
    apb_result_t result;
    request_t    hits [$];

    for (int s = 0; s < SLICES; s++) begin
      bucket = host::bucket_at(s, 11 + s, 5);
      void'(host::make_bucket(bucket, 3, 0));
      host::add_to_pool(bucket);
      warm_list.push_back(bucket);
      bucket = host::bucket_at(s, 30 + s, 6);
      void'(host::make_bucket(bucket, 2, 0));
      host::add_to_pool(bucket);
    end
    warm(warm_list);
    start_traffic(40);

    // Writes cut at different points, then an access in the first cycle
    for (int i = 0; i < 4; i++) begin
      logic [31:0] cut;
      logic [31:0] low;
      logic [31:0] high;
      cut = run::random32();
      low = run::random32() | 32'h0800_0000;
      high = run::random32();
      apb_post(1'b1, ADDR_BASE_HI, cut);
      while (apb_state == APB_IDLE) @(negedge clk);
      #(1.0 + 11.0 * i) presetn = 1'b0;
      apb_post(1'b1, ADDR_BASE_LO, low);
      #(15.0 + 3.3 * i) presetn = 1'b1;
      apb_wait(result);
      if (result.error) run::fail("first APB write after presetn got pslverr");
      apb_read(ADDR_BASE_HI, data, error);
      expect_write(ADDR_BASE_HI, high);
      step(100);
      expect_read(ADDR_BASE_HI, high);
      expect_read(ADDR_BASE_LO, low & 32'hF800_0000);
    end

    // A counter clear cut by presetn acts once or not at all
    foreach (pool[i]) begin
      if (holds(pool[i].hash[18:0])) hits.push_back(pool[i]);
    end
    pool = hits;
    apb_post(1'b1, ADDR_COUNTERS + 4, 32'd0);
    while (apb_state == APB_IDLE) @(negedge clk);
    #1.0 presetn = 1'b0;
    #20.0 presetn = 1'b1;
    step(400);
    apb_read(ADDR_COUNTERS + 4, data, error);
    step(400);
    apb_read(ADDR_COUNTERS + 4, data, error);
    stop_traffic();
    settle();
    apb_read(ADDR_COUNTERS + 4, data, error);
    if (error) run::fail("HIT_COUNT read got pslverr");

    // RSS write held behind a paused UPDATE, then cut by presetn. The
    // transfers after it must be served while the UPDATE is still paused.
    fill_pause_after = 2;
    host::send_update(warm_list[0]);
    wait_pause();
    apb_post(1'b1, ADDR_RSS + 12'(64 * 3 + 4 * 5), 32'(1 + run::below(4095)));
    step(40);
    if (apb_state != APB_ACCESS) run::fail("bench: RSS write was not held by the paused UPDATE");
    #1.0 presetn = 1'b0;
    #20.0 presetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE);
    stored = run::random32();
    expect_write(ADDR_BASE_HI, stored);
    expect_read(ADDR_BASE_HI, stored);
    fill_pause = 1'b0;
    wait_stream();
    settle();

    // Write cut 0.3 ns after the pclk edge that raises its request. The
    // request cannot pass its synchronizer in that time, so the core
    // domain never takes the write.
    stored = run::random32();
    expect_write(ADDR_BASE_HI, stored);
    apb_post(1'b1, ADDR_BASE_HI, ~stored);
    while (apb_state != APB_SETUP) #0.1;
    @(posedge pclk);
    #0.3 presetn = 1'b0;
    #15.0 presetn = 1'b1;
    expect_read(ADDR_BASE_HI, stored);

    case_cut_writes(warm_list[3]);
    case_apb_reset_pulse();
  endtask

  // --------------------------------------------------------------------
  // Writes cut by presetn
  // --------------------------------------------------------------------

  // presetn falls at points spread over one write, from before its request
  // can reach the core domain to after the core has written the register
  // and while the acknowledge is on its way back. Afterwards the register
  // holds the old or the new value and keeps it, and no other register or
  // counter has changed. An RSS write is cut the same way and read through
  // a NO_RULE lookup.
  task automatic case_cut_writes(logic [18:0] cached);
    logic [31:0] kept [3];
    logic [31:0] counts [COUNTERS];
    logic [31:0] data;
    logic        error;
    int          outcome [2][2];
    request_t    probe;

    kept[0] = 32'd0;
    kept[1] = 32'h5000_0000;
    kept[2] = 32'h0BAD_F00D;
    expect_write(ADDR_CTRL, kept[0]);
    expect_write(ADDR_BASE_LO, kept[1]);
    expect_write(ADDR_BASE_HI, kept[2]);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), counts[k], error);
    end
    outcome = '{'{0, 0}, '{0, 0}};

    // Register writes, 24 cut points 1.9 ns apart from the edge that
    // starts the transfer
    for (int point = 0; point < 24; point++) begin
      int          target;
      logic [11:0] address;
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] mask;
      apb_result_t result;

      target = point % 3 == 2 ? 0 : 2;
      address = target == 0 ? ADDR_CTRL : ADDR_BASE_HI;
      mask = target == 0 ? 32'h1 : 32'hFFFF_FFFF;
      previous = kept[target];
      written = ~previous & mask;
      apb_post(1'b1, address, written);
      while (apb_state != APB_SETUP) #0.1;
      #(0.4 + 1.9 * point) presetn = 1'b0;
      #12.0 presetn = 1'b1;
      apb_wait(result);
      step(100);

      apb_read(address, data, error);
      if (error || (data != previous && data != written)) begin
        run::fail($sformatf("write of %08h to %03h cut %0.1f ns in left %08h (pslverr %0d), expected %08h or %08h",
                            written, address, 0.4 + 1.9 * point, data, error, previous, written));
      end
      kept[target] = data;
      outcome[result.abandoned][data == written]++;
      step(100);
      expect_read(address, kept[target]);
      expect_read(ADDR_CTRL, kept[0]);
      expect_read(ADDR_BASE_LO, kept[1]);
      expect_read(ADDR_BASE_HI, kept[2]);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      expect_read(ADDR_COUNTERS + 12'(4 * k), counts[k]);
    end
    $display("cut register writes: %0d abandoned with the old value, %0d abandoned with the new, %0d completed",
             outcome[1][0], outcome[1][1], outcome[0][0] + outcome[0][1]);
    if (outcome[1][0] == 0 || outcome[1][1] == 0) begin
      run::fail("bench: the cut points do not span the write's crossing");
    end

    // RSS writes, read through the entry's NO_RULE queue
    probe = host::absent_request(cached, -1);
    probe.hash[31:28] = 4'd9;
    key_hash[int'(probe.key_id)] = probe.hash;
    data = 32'h0000_0123;
    expect_write(ADDR_RSS + 12'(64 * cached[2:0] + 4 * 9), data);
    for (int point = 0; point < 8; point++) begin
      logic [31:0] written;
      logic [1:0]  status;
      logic [11:0] queue;
      apb_result_t result;

      written = 32'(12'h123 + 12'(point * 12'h111 + 12'h100));
      apb_post(1'b1, ADDR_RSS + 12'(64 * cached[2:0] + 4 * 9), written);
      while (apb_state != APB_SETUP) #0.1;
      #(3.0 + 5.7 * point) presetn = 1'b0;
      #12.0 presetn = 1'b1;
      apb_wait(result);
      step(100);
      expect_read(ADDR_ID, ID_VALUE);
      ask(point % 2, probe, status, queue);
      if (status != NO_RULE || (32'(queue) != data && 32'(queue) != written)) begin
        run::fail($sformatf("RSS write of %03h cut %0.1f ns in left status %0d queue %03h, expected %03h or %03h",
                            written, 3.0 + 5.7 * point, status, queue, data, written));
      end
      data = 32'(queue);
      step(100);
      ask(1 - point % 2, probe, status, queue);
      if (32'(queue) != data) run::fail("RSS entry changed after its cut write was read back");
    end
    expect_read(ADDR_CTRL, kept[0]);
    expect_read(ADDR_BASE_LO, kept[1]);
    expect_read(ADDR_BASE_HI, kept[2]);
  endtask

  // --------------------------------------------------------------------
  // RSS write cut by a short presetn pulse
  // --------------------------------------------------------------------

  // An RSS write to slice 1 waits behind a paused UPDATE, and presetn pulses
  // low for 2.7 ns between two pclk edges. The master starts the next
  // transfer in the first pclk cycle after the pulse: a read of CTRL, a
  // read of LOOKUP_COUNT or a write of TABLE_BASE_HI, each with a queue
  // value in pwdata bits [11:0]. The cut write is made once in full or not
  // at all, the next transfer is made as itself, and every other RSS entry
  // of slices 0 and 1 keeps its value.
  task automatic case_apb_reset_pulse();
    localparam logic [11:0] CUT_ADDRESS = 12'h46C;
    localparam logic [31:0] CUT_DATA = 32'h1744_46F6;
    localparam logic [31:0] BASE_HI_KEPT = 32'h0000_5A5A;
    logic [18:0] cached [2];
    logic [18:0] paused [3];
    logic [18:0] warm_list [$];
    logic [11:0] entry_value [2][RSS_ENTRIES];

    for (int s = 0; s < 2; s++) begin
      cached[s] = host::bucket_at(s, 25 + s, 600);
      void'(host::make_bucket(cached[s], 2, 0));
      warm_list.push_back(cached[s]);
    end
    for (int k = 0; k < 3; k++) begin
      paused[k] = host::bucket_at(2 + k, 27 + k, 601);
      void'(host::make_bucket(paused[k], 3, 0));
      warm_list.push_back(paused[k]);
    end
    warm(warm_list);

    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < RSS_ENTRIES; e++) begin
        entry_value[s][e] = 12'h100 + 12'(16 * s + e);
        expect_write(ADDR_RSS + 12'(64 * s + 4 * e), 32'(entry_value[s][e]));
      end
    end

    // Each next transfer after pulses early and late in the pclk cycle
    for (int round = 0; round < 6; round++) begin
      int          kind;
      real         fall;
      logic        next_write;
      logic [11:0] next_address;
      logic [31:0] next_data;
      apb_result_t result;

      kind = round % 3;
      fall = round < 3 ? 0.8 : 3.3;
      next_write = kind == 2;
      next_address = kind == 0 ? ADDR_CTRL : kind == 1 ? ADDR_COUNTERS + 12'(4 * COUNT_LOOKUP) : ADDR_BASE_HI;
      next_data = kind == 2 ? 32'h000B_0733 : 32'h0019_0733;
      expect_write(ADDR_CTRL, 32'd0);
      expect_write(ADDR_BASE_HI, BASE_HI_KEPT);
      entry_value[1][11] = 12'h2A0 + 12'(round);
      expect_write(CUT_ADDRESS, 32'(entry_value[1][11]));

      // RSS write held behind the first two beats of an UPDATE
      fill_pause_after = 2;
      host::send_update(paused[kind]);
      wait_pause();
      if (kind == 0) expect_write(ADDR_CTRL, 32'd1);
      apb_post(1'b1, CUT_ADDRESS, CUT_DATA);
      step(40);
      if (apb_state != APB_ACCESS || apb_pready) run::fail("bench: RSS write was not held by the paused UPDATE");

      // Pulse with no pclk edge while presetn is low
      @(posedge pclk);
      #(fall);
      presetn = 1'b0;
      apb_master_reset();
      #2.7 presetn = 1'b1;
      apb_post(next_write, next_address, next_data);

      // The UPDATE goes on whether or not the next transfer has completed
      step(100);
      fill_pause = 1'b0;
      apb_wait(result);
      if (result.error) begin
        run::fail($sformatf("first APB %s of %03h after a presetn pulse got pslverr", direction(next_write),
                            next_address));
      end
      if (kind == 0 && result.data != 32'd1) begin
        run::fail($sformatf("CTRL read after a presetn pulse returned %08h, not 1", result.data));
      end
      if (kind == 1 && result.data == 32'd0) run::fail("LOOKUP_COUNT read after a presetn pulse returned 0");
      wait_stream();
      settle();

      // The next transfer made as itself, and nothing else changed
      expect_read(ADDR_CTRL, kind == 0 ? 32'd1 : 32'd0);
      expect_read(ADDR_BASE_HI, kind == 2 ? next_data : BASE_HI_KEPT);
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < RSS_ENTRIES; e++) begin
          request_t    probe;
          logic [1:0]  status;
          logic [11:0] queue;
          logic [11:0] cut_value;
          probe = host::absent_request(cached[s], -1);
          probe.hash[31:28] = 4'(e);
          key_hash[int'(probe.key_id)] = probe.hash;
          ask(e % 2, probe, status, queue);
          cut_value = s == 1 && e == 11 ? CUT_DATA[11:0] : entry_value[s][e];
          if (status != NO_RULE || (queue != entry_value[s][e] && queue != cut_value)) begin
            run::fail($sformatf("after a presetn pulse RSS entry %0d of slice %0d returned status %0d queue %03h, expected %03h or %03h",
                                e, s, status, queue, entry_value[s][e], cut_value));
          end
        end
      end
    end
    expect_write(ADDR_CTRL, 32'd0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    logic [18:0] bucket;
    logic [18:0] plain [$];
    apb_result_t result;

    // Accesses during reset and sweep
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    apb_read(ADDR_ID, data, error);
    if (!error || data != 0) run::fail("APB read during core reset did not fail with zero data");
    apb_write(ADDR_CTRL, 32'd1, error);
    if (!error) run::fail("APB write during core reset did not fail");
    apb_post(1'b1, ADDR_BASE_HI, 32'hCAFE_0001);
    rst_n = 1'b1;
    apb_wait(result);
    wait_ready();
    step(20);
    expect_read(ADDR_CTRL, 32'd0);

    // Identity, control and status
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_ID + 1, ID_VALUE);
    expect_read(ADDR_ID + 3, ID_VALUE);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'd1);
    expect_write(ADDR_CTRL + 2, 32'h0);
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_STATUS, 32'd1);
    apb_write(ADDR_STATUS, 32'd0, error);
    apb_write(ADDR_ID, 32'd0, error);
    expect_read(ADDR_STATUS, 32'd1);
    expect_read(ADDR_ID, ID_VALUE);
    expect_write(ADDR_BASE_LO, 32'hFFFF_FFFF);
    expect_read(ADDR_BASE_LO, 32'hF800_0000);
    expect_write(ADDR_BASE_HI, 32'hA5A5_1234);
    expect_read(ADDR_BASE_HI, 32'hA5A5_1234);
    expect_write(ADDR_BASE_LO, 32'h5000_0000);

    // Unmapped addresses and the write-only RSS window
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h01C : i == 3 ? 12'h040 :
                i == 4 ? 12'h100 : i == 5 ? 12'h3FC : i == 6 ? 12'h600 : 12'hFFC;
      apb_read(address, data, error);
      apb_write(address, 32'hFFFF_FFFF, error);
    end
    apb_read(ADDR_RSS, data, error);
    apb_read(ADDR_RSS + 12'h1FC, data, error);
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_BASE_HI, 32'hA5A5_1234);
    expect_read(ADDR_BASE_LO, 32'h5000_0000);

    // Cached buckets in every slice, fetched from the new table base
    for (int s = 0; s < SLICES; s++) begin
      bucket = host::bucket_at(s, 3 * s + 1, 9);
      void'(host::make_bucket(bucket, 3, 0));
      plain.push_back(bucket);
    end
    warm(plain);

    // RSS entries seen through NO_RULE results
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 3; k++) begin
        logic [3:0]  index;
        logic [11:0] queue;
        request_t    request;
        logic [1:0]  status;
        int          latency;
        index = 4'(run::below(16));
        queue = 12'(run::random32());
        expect_write(ADDR_RSS + 12'(64 * s + 4 * index), {20'hABCDE, queue});
        request = host::absent_request(plain[s], -1);
        request.hash[31:28] = index;
        key_hash[int'(request.key_id)] = request.hash;
        single(k % 2, request, status, latency);
        if (status != NO_RULE || last_queue != queue) begin
          run::fail($sformatf("RSS entry %0d of slice %0d reads back %03h, written %03h", index, s,
                         last_queue, queue));
        end
      end
    end

    // Counters against the bench's own counts
    for (int k = 0; k < COUNTERS; k++) begin
      expect_write(ADDR_COUNTERS + 12'(4 * k), run::random32());
    end
    foreach (plain[i]) begin
      host::add_to_pool(plain[i]);
      bucket = host::bucket_at(plain[i][2:0], 40 + i, 12);
      void'(host::make_bucket(bucket, 2, 0));
      host::add_to_pool(bucket);
    end
    start_traffic(50);
    step(400);
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), data, error);
    end
    host::update_bucket(plain[0]);
    step(400);
    stop_traffic();
    settle();
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), data, error);
      if (error) run::fail("counter read got pslverr");
    end
    expect_write(ADDR_COUNTERS + 4, 32'd0);
    expect_read(ADDR_COUNTERS + 4, 32'd0);

    // PARITY_INVERT makes the rows written read back as ERROR. An ERROR
    // also fetches the bucket, so the FILLs are held until every way of
    // the damaged sets has been read.
    expect_write(ADDR_CTRL, 32'd1);
    step(100);
    host::update_bucket(plain[1]);
    host::update_bucket(plain[2]);
    settle();
    expect_write(ADDR_CTRL, 32'd0);
    answer_hold[int'(plain[1])] = 1'b1;
    answer_hold[int'(plain[2])] = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      logic [1:0]  status;
      logic [11:0] queue;
      if (!host_table[int'(plain[1])].present[w]) continue;
      ask(w % 2, host::rule_request(plain[1], w), status, queue);
      if (status != ERROR) run::fail("rule written under PARITY_INVERT did not return ERROR");
    end
    begin
      logic [1:0]  status;
      logic [11:0] queue;
      ask(0, host::absent_request(plain[2], -1), status, queue);
      if (status != NO_RULE) run::fail("lookup with no candidate in a set written under PARITY_INVERT");
      ask(1, host::absent_request(plain[2], host::first_way(plain[2])), status, queue);
      if (status != ERROR) run::fail("candidate row written under PARITY_INVERT did not return ERROR");
    end
    answer_hold.delete();
    settle();
    host::update_bucket(plain[1]);
    settle();
    begin
      logic [1:0] status;
      int         latency;
      single(0, host::rule_request(plain[1], host::first_way(plain[1])), status, latency);
      if (status != HIT) run::fail("rule rewritten after PARITY_INVERT cleared did not hit");
    end
    apb_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), data, error);
    if (data == 0) run::fail("ERROR_COUNT did not count");

    case_parity_refetch(1'b0);
    case_parity_refetch(1'b1);
  endtask

  // A bucket is installed by its FILL under PARITY_INVERT, and the bit is
  // then cleared. Its first lookup returns ERROR, is counted and fetches
  // the bucket, and a second lookup while the fetch is pending fetches
  // nothing. The FILL of the same version is installed over the damaged
  // rows, so every rule then hits. With a prefetch first, the prefetch
  // alone must fetch the bucket.
  task automatic case_parity_refetch(bit prefetch);
    logic [18:0] bucket;
    request_t    request;
    logic [1:0]  status;
    logic [11:0] queue;
    logic [31:0] errors;
    logic [31:0] data;
    logic        error;
    int          fetched;
    int          way;

    bucket = host::bucket_at(prefetch ? 2 : 5, 45, 17);
    void'(host::make_bucket(bucket, 3, 0));
    way = host::first_way(bucket);
    settle();
    expect_write(ADDR_CTRL, 32'd1);
    expect_lookup(0, host::rule_request(bucket, way), MISS, '0, "new bucket");
    settle();
    expect_write(ADDR_CTRL, 32'd0);
    apb_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), errors, error);
    fetched = host::fetches(bucket);
    answer_hold[int'(bucket)] = 1'b1;

    if (prefetch) begin
      request = host::rule_request(bucket, way);
      request.prefetch = 1'b1;
      lookup(1, request);
      wait_fetch(bucket);
    end else begin
      ask(1, host::rule_request(bucket, way), status, queue);
      if (status != ERROR || queue != 0) begin
        run::fail($sformatf("lookup of a row written under PARITY_INVERT returned status %0d queue %03h",
                            status, queue));
      end
      expect_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), errors + 1);
      wait_fetch(bucket);
    end
    ask(0, host::rule_request(bucket, way), status, queue);
    if (status != ERROR) run::fail("second lookup of a damaged row did not return ERROR");
    step(100);
    if (host::fetches(bucket) - fetched != 1) begin
      run::fail($sformatf("%s of a damaged row and a lookup made %0d fetches, expected exactly one",
                          prefetch ? "a prefetch" : "the first lookup", host::fetches(bucket) - fetched));
    end

    // The FILL repairs the rows
    answer_hold.delete(int'(bucket));
    settle();
    apb_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), data, error);
    for (int w = 0; w < WAYS; w++) begin
      if (!host_table[int'(bucket)].present[w]) continue;
      expect_lookup(w % 2, host::rule_request(bucket, w), HIT, host_table[int'(bucket)].queue[w],
                    "rule after the FILL that answered the ERROR");
    end
    expect_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), data);
    if (host::fetches(bucket) - fetched != 1) run::fail("bench: the bucket was fetched again after its FILL");
  endtask

  // ====================================================================
  // One slice flooded by one pipe
  // ====================================================================

  // The hot pipe offers a lookup to one slice on every cycle and the other
  // pipe offers uniformly hashed lookups, all hits in untied sets with no
  // message in the stream. The other pipe's waits for the flooded slice,
  // its latency to every slice and its rate to the seven others are held
  // to the interface's bounds. Each pipe is hot in turn, on west and east
  // slices, and a last round gives the other pipe idle cycles.
  task automatic test_pipe_fairness();
    logic [18:0] buckets [SLICES][$];
    logic [18:0] warm_list [$];
    real         rate;
    real         lowest;
    int          wait_worst;
    int          latency_worst;

    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        logic [18:0] bucket;
        contents_t   contents;
        bucket = host::bucket_at(s, 9 * k + s, 100 + k);
        do begin
          contents = host::make_bucket(bucket, 3, 0);
        end while (tied(contents));
        buckets[s].push_back(bucket);
        warm_list.push_back(bucket);
      end
    end
    warm(warm_list);

    pipe_pool[0].delete();
    pipe_pool[1].delete();
    lowest = 2.0;
    wait_worst = 0;
    latency_worst = 0;
    for (int round = 0; round < 5; round++) begin
      int hot;
      int slice;
      int gap;
      hot = round == 3 ? 1 : 0;
      slice = round == 0 ? 7 : round == 1 ? 2 : round == 2 ? 0 : round == 3 ? 5 : 3;
      gap = round == 4 ? 40 : 0;
      flood(hot, slice, gap, buckets, rate);
      if (gap == 0 && rate < lowest) lowest = rate;
      if (flood_wait_worst > wait_worst) wait_worst = flood_wait_worst;
      if (flood_latency_worst > latency_worst) latency_worst = flood_latency_worst;
    end
    pipe_pool[0].delete();
    pipe_pool[1].delete();

    $display("FIGURE flood_other_rate %0.3f", lowest);
    $display("FIGURE flood_wait_cycles %0d", wait_worst);
    $display("FIGURE flood_latency_cycles %0d", latency_worst);
  endtask

  function automatic void add_rules_to_pipe(int pipe, logic [18:0] bucket);
    for (int w = 0; w < WAYS; w++) begin
      if (host_table[int'(bucket)].present[w]) pipe_pool[pipe].push_back(host::rule_request(bucket, w));
    end
  endfunction

  task automatic flood(int hot, int slice, int gap, logic [18:0] buckets [SLICES][$], output real rate);
    int other;
    int taken;

    other = 1 - hot;
    pipe_pool[hot].delete();
    pipe_pool[other].delete();
    foreach (buckets[slice][i]) add_rules_to_pipe(hot, buckets[slice][i]);
    for (int s = 0; s < SLICES; s++) begin
      foreach (buckets[s][i]) add_rules_to_pipe(other, buckets[s][i]);
    end
    settle();

    taken = int'(accepted_by_pipe[other]);
    pipe_gap[hot] = 0;
    pipe_gap[other] = gap;
    pipe_generate[0] = 1'b1;
    pipe_generate[1] = 1'b1;
    flood_begin(other, 3'(slice), cycle + 2);
    step(FLOOD_SKIP + FLOOD_SPAN + 2);
    stop_traffic();
    wait_lookups();
    flood_on = 1'b0;

    rate = real'(flood_counted) / real'(FLOOD_SPAN);
    $display("pipe %0d flooding slice %0d: pipe %0d took %0d lookups, %0.3f a cycle to the other slices, waited up to %0d cycles for the flooded slice, latency up to %0d",
             hot, slice, other, int'(accepted_by_pipe[other]) - taken, rate, flood_wait_worst,
             flood_latency_worst);
    if (gap == 0 && rate < FLOOD_RATE) begin
      run::fail($sformatf("pipe %0d took %0.3f lookups a cycle to the slices other than flooded slice %0d, limit %0.1f",
                          other, rate, slice, FLOOD_RATE));
    end
  endtask

  // ====================================================================
  // Tag version upset
  // ====================================================================

  // Tags carry no parity, so a flipped version bit in way 0 makes the set
  // look newer than the host's bucket. Lookups of way 0's rule return
  // ERROR, and exactly one fetch must repair the set, because the FILL
  // that answers an ERROR is installed whatever version the set shows.
  // With an UPDATE of a lower version than the flipped one, the UPDATE is
  // turned away and makes the held FILL stale. That FILL is dropped, and
  // the next ERROR fetches the bucket once more. In the last two cases
  // other misses of the slice hold one or three entries pending with their
  // FILLs held, so that the ERROR is kept by another entry than the first.
  task automatic test_tag_version_flip();
    case_version_upset(5, 4'd6, 4'b0001, 1'b0, 0);
    case_version_upset(2, 4'd4, 4'b0010, 1'b1, 0);
    case_version_upset(7, 4'd9, 4'b0100, 1'b0, 0);
    case_version_upset(0, 4'd10, 4'b0100, 1'b0, 1);
    case_version_upset(3, 4'd1, 4'b0010, 1'b0, 3);
  endtask

  task automatic case_version_upset(int slice, logic [3:0] version, logic [3:0] flip, bit update,
                                    int busy);
    logic [18:0] bucket;
    logic [18:0] warm_list [$];
    logic [18:0] held [$];
    contents_t   contents;
    request_t    probe;
    logic [31:0] errors;
    logic        error;
    int          fetched;
    int          expected;

    bucket = host::bucket_at(slice, 37, 400 + slice);
    contents = host::make_bucket(bucket, 4, 0);
    contents.version = 32'(version);
    for (int w = 0; w < WAYS; w++) contents.queue[w] = host::queue_for(contents.key_id[w], contents.version);
    host_table[int'(bucket)] = contents;
    probe = host::rule_request(bucket, 0);
    warm_list.push_back(bucket);
    warm(warm_list);
    expect_lookup(0, probe, HIT, contents.queue[0], "rule before the upset");

    upset_way_zero(bucket, flip);

    // Misses of other sets that keep their entries
    for (int k = 0; k < busy; k++) begin
      logic [18:0] other;
      other = host::bucket_at(slice, 20 + k, 410 + slice);
      void'(host::make_bucket(other, 2, 0));
      answer_hold[int'(other)] = 1'b1;
      held.push_back(other);
      expect_lookup(k % 2, host::rule_request(other, host::first_way(other)), MISS, '0,
                    "bucket whose FILL is held");
      wait_fetch(other);
    end

    apb_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), errors, error);
    fetched = host::fetches(bucket);
    answer_hold[int'(bucket)] = 1'b1;
    expect_lookup(1, probe, ERROR, '0, "rule whose tag version was flipped");
    wait_fetch(bucket);
    expect_lookup(0, probe, ERROR, '0, "rule while its refetch is pending");
    expect_read(ADDR_COUNTERS + 12'(4 * COUNT_ERROR), errors + 2);
    expected = 1;

    if (update) begin
      host::commit(bucket);
      host::send_update(bucket);
      wait_stream();
      step(SETTLE);
      expect_lookup(1, probe, ERROR, '0, "rule after an UPDATE older than the flipped version");
    end

    answer_hold.delete(int'(bucket));
    foreach (held[i]) answer_hold.delete(int'(held[i]));
    wait_answered();
    wait_stream();
    step(SETTLE);
    if (update) begin
      expect_lookup(0, probe, ERROR, '0, "rule after the FILL that the UPDATE made stale");
      wait_fetch(bucket);
      settle();
      expected = 2;
    end

    for (int w = 0; w < WAYS; w++) begin
      expect_lookup(w % 2, host::rule_request(bucket, w), HIT, host_table[int'(bucket)].queue[w],
                    "rule after the FILL that answered the ERROR");
    end
    foreach (held[i]) begin
      expect_lookup(i % 2, host::rule_request(held[i], host::first_way(held[i])), HIT,
                    host_table[int'(held[i])].queue[host::first_way(held[i])],
                    "rule after its held FILL");
    end
    step(100);
    if (host::fetches(bucket) - fetched != expected) begin
      run::fail($sformatf("version upset of slice %0d made %0d fetches, expected %0d", slice,
                          host::fetches(bucket) - fetched, expected));
    end
  endtask

  // Flips version bits of way 0's tag through the macro model, which
  // must find the word in exactly one tag macro
  task automatic upset_way_zero(logic [18:0] bucket, logic [3:0] flip);
    contents_t contents;
    string     error;
    int        limit;

    contents = host_table[int'(bucket)];
    settle();
    fakeram7_64x28_upset_pkg::address = bucket[8:3];
    fakeram7_64x28_upset_pkg::word = {1'b1, contents.present[0], contents.version[3:0], bucket[18:9],
                                      contents.signature[0]};
    fakeram7_64x28_upset_pkg::flip = 28'(flip) << 22;
    fakeram7_64x28_upset_pkg::hits = 0;
    fakeram7_64x28_upset_pkg::armed = 1'b1;
    limit = 0;
    while (fakeram7_64x28_upset_pkg::hits == 0) begin
      @(negedge clk);
      limit++;
      if (limit > 4) run::fail($sformatf("no tag macro holds %07h at set %0d", fakeram7_64x28_upset_pkg::word,
                                         bucket[8:3]));
    end
    fakeram7_64x28_upset_pkg::armed = 1'b0;
    if (fakeram7_64x28_upset_pkg::hits != 1) begin
      run::fail($sformatf("upset hit %0d tag macros", fakeram7_64x28_upset_pkg::hits));
    end
    error = upset_tag(bucket, 0, flip, cycle);
    if (error != "") run::fail(error);
  endtask

  task automatic test_frame_errors();
    logic [18:0] cached [SLICES];
    logic [18:0] missed;
    logic [18:0] list [$];
    logic [31:0] data;
    logic        error;
    logic [1:0]  status;
    int          latency;
    int unsigned messages_cleared;
    int unsigned errors_cleared;
    int unsigned sent;

    for (int s = 0; s < SLICES; s++) begin
      cached[s] = host::bucket_at(s, 7 + 3 * s, 44);
      void'(host::make_bucket(cached[s], 3, 0));
      list.push_back(cached[s]);
    end
    warm(list);
    for (int k = 0; k < COUNTERS; k++) begin
      expect_write(ADDR_COUNTERS + 12'(4 * k), 32'd0);
    end
    messages_cleared = messages;
    errors_cleared = frame_errors;
    foreach (cached[s]) host::add_to_pool(cached[s]);
    start_traffic(50);

    // Every kind of malformed message to every slice, each followed by a
    // good UPDATE
    sent = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int kind = 0; kind < 6; kind++) begin
        host::send_malformed(cached[s], kind, cached[(s + 1) % SLICES]);
        sent++;
        host::update_bucket(cached[run::below(SLICES)]);
        step(10 + run::below(20));
      end
    end

    // A FILL cut short is dropped, and the entry waits for the good one
    missed = host::bucket_at(6, 8, 46);
    void'(host::make_bucket(missed, 2, 0));
    answer_broken[int'(missed)] = 1'b1;
    sent++;
    stop_traffic();
    settle();
    single(0, host::rule_request(missed, host::first_way(missed)), status, latency);
    if (status != MISS) run::fail("bench: new bucket expected to miss");
    settle();
    single(1, host::rule_request(missed, host::first_way(missed)), status, latency);
    if (status != HIT) run::fail("FILL after a malformed one was not installed");

    if (frame_errors - errors_cleared != sent) run::fail("bench: malformed messages not parsed as sent");
    apb_read(ADDR_COUNTERS + 12'(4 * COUNT_FRAME), data, error);
    if (data != frame_errors - errors_cleared) begin
      run::fail($sformatf("FRAME_ERROR_COUNT %0d, expected %0d", data, frame_errors - errors_cleared));
    end
    apb_read(ADDR_COUNTERS + 12'(4 * COUNT_MESSAGE), data, error);
    if (data != messages - messages_cleared) begin
      run::fail($sformatf("MESSAGE_COUNT %0d, expected %0d", data, messages - messages_cleared));
    end
  endtask

  // ====================================================================
  // Protocol model counterexamples
  // ====================================================================

  task automatic test_model_cases();
    case_update_commit();
    case_pipeline_block(0);
    case_pipeline_block(7);
  endtask

  // One lookup with nothing else in flight. Unlike single, it does not
  // wait for the block to settle, so a held fetch can stay open.
  task automatic ask(int pipe, request_t request, output logic [1:0] status,
                     output logic [11:0] queue);
    int serial;
    int limit;

    limit = 0;
    while (waiting.size() > 0 || pipe_busy[pipe] || pipe_queue[pipe].size() > 0) begin
      @(negedge clk);
      limit++;
      if (limit > 4000) run::fail("bench: earlier lookups never finished");
    end

    serial = result_serial;
    lookup(pipe, request);
    limit = 0;
    while (result_serial == serial) begin
      @(negedge clk);
      limit++;
      if (limit > 2000) run::fail("lookup has no result");
    end
    status = last_status;
    queue = last_queue;
  endtask

  task automatic expect_lookup(int pipe, request_t request, logic [1:0] status, logic [11:0] queue,
                               string what);
    logic [1:0]  seen_status;
    logic [11:0] seen_queue;
    ask(pipe, request, seen_status, seen_queue);
    if (seen_status != status || seen_queue != queue) begin
      run::fail($sformatf("%s: key %0d returned status %0d queue %03h, expected status %0d queue %03h",
                          what, request.key_id, seen_status, seen_queue, status, queue));
    end
  endtask

  task automatic expect_counts(int unsigned messages_expected, int unsigned errors_expected);
    expect_read(ADDR_COUNTERS + 12'(4 * COUNT_MESSAGE), 32'(messages_expected));
    expect_read(ADDR_COUNTERS + 12'(4 * COUNT_FRAME), 32'(errors_expected));
  endtask

  task automatic wait_stream();
    int limit;
    limit = 0;
    while (fill_busy || fill_queue.size() > 0) begin
      @(negedge clk);
      limit++;
      if (limit > 5000) run::fail("bench: fill stream never drained");
    end
  endtask

  task automatic wait_answered();
    int limit;
    limit = 0;
    while (answers.size() > 0) begin
      @(negedge clk);
      limit++;
      if (limit > 5000) run::fail("bench: held fetch never answered");
    end
  endtask

  task automatic wait_lookups();
    int limit;
    limit = 0;
    while (waiting.size() > 0 || pipe_busy[0] || pipe_busy[1]) begin
      @(negedge clk);
      limit++;
      if (limit > 4000) run::fail("bench: lookups never finished");
    end
  endtask

  // --------------------------------------------------------------------
  // First message after a core reset
  // --------------------------------------------------------------------

  // The fill source is reset with rst_n, so the first beat after every
  // core reset is a header and the block must take it as one. A block
  // that still discards up to the first last beat loses the first whole
  // message, which leaves a FILL's entry pending (the bucket never hits)
  // or an UPDATE's entry fresh (the FILL read before it is installed).
  task automatic case_reset_restart();
    logic [18:0] changed;
    logic [18:0] fetched;
    request_t    changed_key;
    request_t    fetched_key;
    int          fetched_way;
    logic [31:0] version;

    changed = host::bucket_at(5, 17, 300);
    void'(host::make_bucket(changed, 3, 0));
    changed_key = host::rule_request(changed, host::first_way(changed));
    version = host_table[int'(changed)].version;
    fetched = host::bucket_at(2, 44, 301);
    void'(host::make_bucket(fetched, 2, 0));
    fetched_way = host::first_way(fetched);
    fetched_key = host::rule_request(fetched, fetched_way);

    // Reset with the fill source idle, then a FILL as the first message
    settle();
    core_reset(4);
    wait_ready();
    expect_lookup(1, fetched_key, MISS, '0, "first lookup after a reset between messages");
    settle();
    expect_lookup(0, fetched_key, HIT, host_table[int'(fetched)].queue[fetched_way],
                  "FILL as the first message after a reset between messages");
    expect_counts(1, 0);

    // Reset that cuts an UPDATE after its header and two rule beats. The
    // source abandons the rest, and a FILL is again the first message.
    host::commit(fetched);
    fill_pause_after = 3;
    host::send_update(fetched);
    wait_pause();
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    step(4);
    fill_pause = 1'b0;
    #0.3 rst_n = 1'b1;
    wait_ready();
    if (fill_busy || fill_queue.size() > 0) run::fail("bench: the cut UPDATE was not abandoned");
    expect_lookup(0, fetched_key, MISS, '0, "first lookup after a reset in mid-message");
    settle();
    expect_lookup(1, fetched_key, HIT, host_table[int'(fetched)].queue[fetched_way],
                  "FILL as the first message after a reset in mid-message");
    expect_counts(1, 0);

    // Reset between messages, and a miss whose FILL is held
    settle();
    core_reset(4);
    wait_ready();
    answer_hold[int'(changed)] = 1'b1;
    expect_lookup(0, changed_key, MISS, '0, "first lookup after the third reset");
    wait_fetch(changed);

    // Table written, then the UPDATE as the first message after the reset
    host::commit(changed);
    host::send_update(changed);
    wait_stream();
    step(SETTLE);

    // The FILL read before the UPDATE finds its entry stale, and the next
    // miss fetches the new version
    answer_hold.delete(int'(changed));
    wait_answered();
    wait_stream();
    step(SETTLE);
    expect_lookup(1, changed_key, MISS, '0, "FILL of the version read before the UPDATE was installed");
    settle();
    expect_lookup(0, changed_key, HIT, host::queue_for(changed_key.key_id, version + 1),
                  "bucket fetched after the UPDATE");
    expect_counts(3, 0);
  endtask

  // --------------------------------------------------------------------
  // UPDATE, eviction and refetch
  // --------------------------------------------------------------------

  // The host writes its table before it sends the UPDATE. Two buckets
  // share a set, so the second evicts the first, and the refetch must read
  // the new version. Queues carry the version in their upper four bits, so
  // old contents let back in by the host or the block show as an older
  // queue after a newer one.
  task automatic case_update_commit();
    logic [18:0] changed;
    logic [18:0] rival;
    request_t    changed_key;
    request_t    rival_key;
    int          rival_way;
    logic [31:0] version;
    logic [3:0]  newest [2];
    bit          seen [2];
    int          hits;
    int          misses_seen;

    changed = host::bucket_at(3, 40, 100);
    void'(host::make_bucket(changed, 2, 0));
    changed_key = host::rule_request(changed, host::first_way(changed));
    version = host_table[int'(changed)].version;
    rival = host::bucket_at(3, 40, 101);
    void'(host::make_bucket(rival, 2, 0));
    rival_way = host::first_way(rival);
    rival_key = host::rule_request(rival, rival_way);
    settle();

    // Miss, and a fetch read at the old version with its FILL held
    answer_hold[int'(changed)] = 1'b1;
    expect_lookup(0, changed_key, MISS, '0, "first lookup of the changed bucket");
    wait_fetch(changed);

    // FILL of the old version queued ahead of the UPDATE
    fill_pause = 1'b1;
    answer_hold.delete(int'(changed));
    wait_answered();
    host::commit(changed);
    host::send_update(changed);
    fill_pause = 1'b0;
    settle();
    expect_lookup(1, changed_key, HIT, host::queue_for(changed_key.key_id, version + 1),
                  "UPDATE after the FILL of the old version");

    // Eviction by the other bucket of the set
    expect_lookup(0, rival_key, MISS, '0, "first lookup of the other bucket");
    settle();
    expect_lookup(1, rival_key, HIT, host_table[int'(rival)].queue[rival_way], "FILL of the other bucket");

    // Refetch, which must read the new version
    expect_lookup(0, changed_key, MISS, '0, "evicted bucket");
    settle();
    expect_lookup(1, changed_key, HIT, host::queue_for(changed_key.key_id, version + 1),
                  "refetch after the UPDATE");

    // The set changes hands many times while more UPDATEs race the refetches
    pool.delete();
    pool.push_back(changed_key);
    pool.push_back(rival_key);
    outcomes.delete();
    recording = 1'b1;
    start_traffic(60);
    for (int i = 0; i < 6; i++) begin
      step(150 + run::below(100));
      host::commit(changed);
      host::send_update(changed);
    end
    step(200);
    stop_traffic();
    settle();
    recording = 1'b0;

    // Versions per pipe
    hits = 0;
    misses_seen = 0;
    seen = '{1'b0, 1'b0};
    foreach (outcomes[i]) begin
      int          pipe;
      logic [3:0]  returned;
      if (outcomes[i].key_id != changed_key.key_id) continue;
      if (outcomes[i].status == MISS) misses_seen++;
      if (outcomes[i].status != HIT) continue;
      hits++;
      pipe = int'(outcomes[i].pipe);
      returned = outcomes[i].queue[11:8];
      if (newer(4'(version + 1), returned)
          || (seen[pipe] && newer(newest[pipe], returned))) begin
        run::fail($sformatf("pipe %0d key %0d accepted at %0d returned version %0d after version %0d",
                            pipe, changed_key.key_id, outcomes[i].accepted, returned,
                            seen[pipe] ? newest[pipe] : 4'(version + 1)));
      end
      if (!seen[pipe] || newer(returned, newest[pipe])) newest[pipe] = returned;
      seen[pipe] = 1'b1;
    end
    if (hits < 8 || misses_seen < 4) begin
      run::fail($sformatf("bench: the set changed hands too rarely (%0d hits, %0d misses)", hits,
                          misses_seen));
    end
  endtask

  // --------------------------------------------------------------------
  // Lookups against a staged UPDATE
  // --------------------------------------------------------------------

  // Keys of one bucket. The first two share a signature, the third has its
  // own and the fourth is never present. The probes add a key with the
  // shared signature and one with an unused signature, neither a rule.
  function automatic void pipeline_keys(logic [18:0] bucket, output logic [3:0][31:0] untied,
                                        output logic [3:0][31:0] tied_ways, output request_t probes [$]);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;

    first = host::new_key(bucket, 12'h1A5);
    second = host::new_key(bucket, 12'h1A5);
    third = host::new_key(bucket, 12'h2B6);
    fourth = host::new_key(bucket, 12'h3C7);
    untied = {fourth, third, second, first};
    tied_ways = {third, fourth, first, second};
    probes.delete();
    probes.push_back(host::request_of(first));
    probes.push_back(host::request_of(second));
    probes.push_back(host::request_of(third));
    probes.push_back(host::request_of(host::new_key(bucket, 12'h1A5)));
    probes.push_back(host::request_of(host::new_key(bucket, 12'h4D8)));
  endfunction

  localparam logic [3:0] UNTIED_PRESENT = 4'b0101;
  localparam logic [3:0] TIED_PRESENT   = 4'b1011;

  // Lookups of one set arrive in every cycle while an UPDATE of the set
  // is staged, drained and written. The first and second keys swap ways
  // between the layouts and the third moves from way 2 to way 3, so a
  // lookup that read the tags of one and the rows of the other would see
  // a wrong key or a version error, which matches neither contents.
  // Without the blocked-set vector, lookups of the set keep entering S1
  // during the drain, and the drain does not end while the stream lasts.
  // The first round starts from the tied layout, whose lookups hold S2 in
  // every cycle, so a lookup accepted 32 cycles after the last beat then
  // still returns the old contents. The case is run on a west and on an
  // east slice.
  task automatic case_pipeline_block(int slice);
    logic [18:0]      bucket;
    logic [3:0][31:0] untied;
    logic [3:0][31:0] tied_ways;
    request_t         probes [$];
    contents_t        old_contents;
    logic [1:0]       status;
    logic [11:0]      queue;

    // The trace, on eight empty sets of the slice. The stream starts one
    // cycle later for each set, so that its first lookup meets the writer
    // from before its start to after its tag read. The UPDATE is dropped,
    // and the held FILL installs the bucket later.
    for (int k = 7; k >= 0; k--) begin
      bucket = host::bucket_at(slice, k, 200 + k);
      pipeline_keys(bucket, untied, tied_ways, probes);
      host::arrange(bucket, untied, UNTIED_PRESENT);
      host::arrange(bucket, tied_ways, TIED_PRESENT);
      answer_hold[int'(bucket)] = 1'b1;
      pool = probes;
      outcomes.delete();
      recording = 1'b1;
      host::send_update(bucket);
      step(3 + k);
      start_traffic(0);
      wait_stream();
      step(2 * SETTLE);
      stop_traffic();
      wait_lookups();
      recording = 1'b0;
      if (outcomes.size() < 16) begin
        run::fail($sformatf("bench: only %0d lookups of the empty set", outcomes.size()));
      end
      foreach (outcomes[i]) begin
        if (outcomes[i].status != MISS) run::fail("lookup of an empty set did not miss during its UPDATE");
      end

      // A FILL that the UPDATE made stale is dropped, and one more miss
      // fetches the bucket again
      answer_hold.delete(int'(bucket));
      settle();
      ask(k % 2, probes[0], status, queue);
      if (status == MISS) begin
        settle();
        ask(k % 2, probes[0], status, queue);
      end
      if (status != HIT || queue != host::queue_for(probes[0].key_id, 1)) begin
        run::fail($sformatf("set %0d: key %0d returned status %0d queue %03h after its FILL", k,
                            probes[0].key_id, status, queue));
      end
    end

    // The cached set alternates between the layouts, each UPDATE landing
    // at a random point of the stream
    prefetch_percent = 20;
    for (int round = 0; round < 4; round++) begin
      old_contents = host_table[int'(bucket)];
      outcomes.delete();
      recording = 1'b1;
      start_traffic(0);
      step(20 + run::below(40));
      if (round % 2 == 0) begin
        host::arrange(bucket, untied, UNTIED_PRESENT);
      end else begin
        host::arrange(bucket, tied_ways, TIED_PRESENT);
      end
      host::send_update(bucket);
      wait_stream();
      step(4 * SETTLE);
      stop_traffic();
      settle();
      recording = 1'b0;
      check_round(old_contents, host_table[int'(bucket)], last_taken);
    end
    prefetch_percent = 0;
  endtask

  // Every result shows the old or the new contents. Lookups accepted 32 or
  // more cycles after the last beat show the new, and on one pipe a key
  // never returns to the old after the new. Lookups in flight at the last
  // beat and new results of lookups accepted soon after it show that the
  // stream really surrounded the write.
  function automatic void check_round(contents_t old_contents, contents_t new_contents,
                                      logic [31:0] last);
    bit went_new [int];
    int in_flight;
    int old_seen;
    int new_early;

    in_flight = 0;
    old_seen = 0;
    new_early = 0;
    foreach (outcomes[i]) begin
      logic [1:0]  status;
      logic [11:0] queue;
      logic [31:0] version;
      bit          is_old;
      bit          is_new;
      int          key;

      evaluate(old_contents, outcomes[i].key_id, outcomes[i].hash, status, queue, version);
      is_old = status == outcomes[i].status && queue == outcomes[i].queue;
      evaluate(new_contents, outcomes[i].key_id, outcomes[i].hash, status, queue, version);
      is_new = status == outcomes[i].status && queue == outcomes[i].queue;
      key = int'(outcomes[i].key_id) * 2 + int'(outcomes[i].pipe);

      if (!is_old && !is_new) begin
        run::fail($sformatf("key %0d accepted at %0d returned status %0d queue %03h, neither the old nor the new contents",
                            outcomes[i].key_id, outcomes[i].accepted, outcomes[i].status, outcomes[i].queue));
        return;
      end
      if (!is_new && outcomes[i].accepted >= last + SETTLE) begin
        run::fail($sformatf("key %0d accepted %0d cycles after the last beat of its UPDATE returned the old contents",
                            outcomes[i].key_id, outcomes[i].accepted - last));
        return;
      end
      if (is_new && !is_old) went_new[key] = 1'b1;
      if (is_old && !is_new && went_new.exists(key)) begin
        run::fail($sformatf("pipe %0d key %0d accepted at %0d returned the old contents after the new",
                            outcomes[i].pipe, outcomes[i].key_id, outcomes[i].accepted));
        return;
      end
      if (outcomes[i].accepted <= last && outcomes[i].sampled > last) in_flight++;
      if (is_old && !is_new) old_seen++;
      if (is_new && !is_old && outcomes[i].accepted < last + SETTLE) new_early++;
    end
    if (in_flight == 0 || old_seen == 0 || new_early == 0) begin
      run::fail($sformatf("bench: the lookups did not surround the UPDATE (%0d in flight, %0d old, %0d new soon after)",
                          in_flight, old_seen, new_early));
    end
  endfunction

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    run::seed(seed);
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_key[p] = '0;
      req_hash[p] = '0;
      req_handle[p] = '0;
      req_prefetch[p] = 1'b0;
      pipe_busy[p] = 1'b0;
      pipe_generate[p] = 1'b0;
      pipe_gap[p] = 0;
      next_handle[p] = 16'(p * 16'h4000);
    end
    serial = '0;
    model_reset(0);
    counters_reset();

    // Power-on reset of both domains
    #25.3 presetn = 1'b1;
    step(20);
    checks_on = 1'b1;
    #0.3 rst_n = 1'b1;
    wait_ready();

    case (test_name)
      "workload":         test_workload();
      "latency":          test_latency();
      "miss_fetch":       test_miss_fetch();
      "update_race":      test_update_race();
      "hotspot":          test_hotspot();
      "core_reset":       test_core_reset();
      "apb_reset":        test_apb_reset();
      "registers":        test_registers();
      "frame_errors":     test_frame_errors();
      "model_cases":      test_model_cases();
      "tag_version_flip": test_tag_version_flip();
      "pipe_fairness":    test_pipe_fairness();
      "reset_edge":       case_reset_edge();
      "apb_reset_pulse":  case_apb_reset_pulse();
      default:            run::fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    $display("pipe 0 took %0d lookups and pipe 1 %0d", accepted_by_pipe[0], accepted_by_pipe[1]);
    $display("checked %0d lookups, %0d results (%0d hit, %0d no rule, %0d miss, %0d error), %0d fetches, %0d messages, %0d frame errors",
             counted[COUNT_LOOKUP], counted[COUNT_HIT] + counted[COUNT_NO_RULE] + counted[COUNT_MISS] + counted[COUNT_ERROR],
             counted[COUNT_HIT], counted[COUNT_NO_RULE], counted[COUNT_MISS], counted[COUNT_ERROR],
             counted[COUNT_FETCH], counted[COUNT_MESSAGE], counted[COUNT_FRAME]);
    $display("%0d results had more than one allowed state, %0d fills an undecided outcome",
             open_results, open_fills);
    $display("FIGURE cycles %0d", cycle);
    $display("access times: APB access %0d and RSS write %0d pclk cycles at most, ready at cycle %0d to %0d",
             access_max, rss_write_max, ready_min, ready_max);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Simulated-time watchdog, above the cycle limit
  initial begin : watchdog
    #100000.0;
    run::fail("watchdog: simulated time limit reached");
  end

endmodule
