// ----------------------------------------------------------------------
// fsc_slice_key_compare.sv
// S3 key compare, row checks and result register
// ----------------------------------------------------------------------

module fsc_slice_key_compare
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // From S2, every cycle
  input  logic                                next_valid,
  input  logic                                next_read,
  input  logic                                next_first,
  input  logic                                next_last,
  input  logic [VERSION_BITS-1:0]             next_version,

  // From S2, once per lookup
  input  logic [KEY_BITS-1:0]                 next_key,
  input  logic [HANDLE_BITS-1:0]              next_handle,
  input  logic                                next_prefetch,
  input  logic                                next_pipe,
  input  logic [BUCKET_BITS-1:HASH_SET_LSB]   next_bucket,
  input  logic                                next_cached,
  input  logic [QUEUE_BITS-1:0]               next_rss_queue,

  // Data macros
  input  logic [ROW_BITS-1:0]                 row,

  // Set in S3, for the writer's drain
  output logic                                busy,
  output logic [$clog2(SETS)-1:0]             set,

  // Miss of a finished lookup
  output logic                                miss_request,
  output logic [BUCKET_BITS-1:HASH_SET_LSB]   miss_bucket,
  output logic                                miss_error,

  // Result register
  output logic                                rsp_valid,
  output logic                                rsp_pipe,
  output logic [HANDLE_BITS-1:0]              rsp_handle,
  output logic [1:0]                          rsp_status,
  output logic [QUEUE_BITS-1:0]               rsp_queue
);

  localparam int SET_BITS  = $clog2(SETS);
  localparam int WORD_BITS = ROW_BITS / 3;

  logic                                valid;
  logic                                read;
  logic                                first;
  logic                                last;
  logic [VERSION_BITS-1:0]             version;
  logic                                stage_clk;
  logic [KEY_BITS-1:0]                 key;
  logic [HANDLE_BITS-1:0]              handle;
  logic                                prefetch;
  logic                                pipe;
  logic [BUCKET_BITS-1:HASH_SET_LSB]   bucket;
  logic                                cached;
  logic [QUEUE_BITS-1:0]               rss_queue;

  logic                                parity_error;
  logic                                version_error;
  logic                                key_match;
  logic                                row_error;
  logic                                row_hit;
  logic                                error_seen;
  logic                                hit_seen;
  logic [QUEUE_BITS-1:0]               hit_queue;
  logic                                error_held;
  logic                                hit_held;
  logic [QUEUE_BITS-1:0]               queue_held;
  logic [1:0]                          status;
  logic [QUEUE_BITS-1:0]               queue;

  // S3 step register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      read  <= 1'b0;
      first <= 1'b0;
      last  <= 1'b0;
    end else begin
      valid <= next_valid;
      read  <= next_read;
      first <= next_first;
      last  <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    version <= next_version;
  end

  // S3 lookup register
  // Loaded once per lookup, so it holds through the steps of a tied set.
  fsc_clock_gate u_gate (
    .clk       (clk),
    .enable    (next_first),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    key       <= next_key;
    handle    <= next_handle;
    prefetch  <= next_prefetch;
    pipe      <= next_pipe;
    bucket    <= next_bucket;
    cached    <= next_cached;
    rss_queue <= next_rss_queue;
  end

  // Row checks
  // Bits 381 and 382 complete the parity of words 0 and 1 and lie in
  // word 2, whose own parity covers all of its 128 bits.
  assign parity_error  = (^row[WORD_BITS-1:0] ^ row[ROW_PARITY_LSB])
                       | (^row[2*WORD_BITS-1:WORD_BITS] ^ row[ROW_PARITY_LSB+1])
                       | (^row[3*WORD_BITS-1:2*WORD_BITS]);
  assign version_error = (row[ROW_VERSION_LSB +: VERSION_BITS] != version);
  assign key_match     = (row[KEY_BITS-1:0] == key);

  assign row_error = read && (parity_error || version_error);
  assign row_hit   = read && key_match;

  // Candidates of a tied set
  assign error_seen = row_error || (!first && error_held);
  assign hit_seen   = row_hit || (!first && hit_held);
  assign hit_queue  = row_hit ? row[ROW_QUEUE_LSB +: QUEUE_BITS] : queue_held;

  always_ff @(posedge clk) begin
    error_held <= error_seen;
    hit_held   <= hit_seen;
    queue_held <= hit_queue;
  end

  // Status
  always_comb begin
    if (!cached) begin
      status = STATUS_MISS;
      queue  = '0;
    end else if (error_seen) begin
      status = STATUS_ERROR;
      queue  = '0;
    end else if (hit_seen) begin
      status = STATUS_HIT;
      queue  = hit_queue;
    end else begin
      status = STATUS_NO_RULE;
      queue  = rss_queue;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= last && !prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      rsp_pipe   <= pipe;
      rsp_handle <= handle;
      rsp_status <= status;
      rsp_queue  <= queue;
    end
  end

  // Miss register
  // A row that fails its check fetches the bucket again, like a miss. The
  // request is registered, because the row check already fills S3 from the
  // data macros. The writer decides at least two cycles after S3 drains, so
  // a registered entry is still allocated before that decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_request <= 1'b0;
    end else begin
      miss_request <= last && (!cached || error_seen);
    end
  end

  // A request from a cached bucket can only come from an ERROR
  always_ff @(posedge clk) begin
    if (last) begin
      miss_bucket <= bucket;
      miss_error  <= cached;
    end
  end

  // Drain view
  assign busy = valid;
  assign set  = bucket[HASH_SET_LSB +: SET_BITS];

endmodule
