// ----------------------------------------------------------------------
// fsc_slice_tag_compare.sv
// S2 tag compare into the data macro address
// ----------------------------------------------------------------------

module fsc_slice_tag_compare
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Lookup from S1
  input  logic                                issue,
  input  logic                                load,
  input  logic [KEY_BITS-1:0]                 issue_key,
  input  logic [HASH_BITS-1:HASH_SET_LSB]     issue_hash,
  input  logic [HANDLE_BITS-1:0]              issue_handle,
  input  logic                                issue_prefetch,
  input  logic                                issue_pipe,
  input  logic                                issue_tied,
  output logic                                hold,

  // Tag macros
  input  logic [WAYS-1:0][TAG_BITS-1:0]       tag_read_data,

  // RSS entry of the lookup
  output logic [$clog2(RSS_ENTRIES)-1:0]      rss_index,
  input  logic [QUEUE_BITS-1:0]               rss_queue,

  // Data macros
  output logic                                data_enable,
  output logic [$clog2(SETS*WAYS)-1:0]        data_address,

  // Set in S2, for the writer's drain
  output logic                                busy,
  output logic [$clog2(SETS)-1:0]             set,

  // Into S3, every cycle
  output logic                                next_valid,
  output logic                                next_read,
  output logic                                next_first,
  output logic                                next_last,
  output logic [VERSION_BITS-1:0]             next_version,

  // Into S3, once per lookup
  output logic [KEY_BITS-1:0]                 next_key,
  output logic [HANDLE_BITS-1:0]              next_handle,
  output logic                                next_prefetch,
  output logic                                next_pipe,
  output logic [BUCKET_BITS-1:HASH_SET_LSB]   next_bucket,
  output logic                                next_cached,
  output logic [QUEUE_BITS-1:0]               next_rss_queue
);

  localparam int SET_BITS = $clog2(SETS);
  localparam int WAY_BITS = $clog2(WAYS);

  logic                                valid;
  logic [WAY_BITS-1:0]                 step;
  logic                                first;
  logic                                stage_clk;
  logic [KEY_BITS-1:0]                 key;
  logic [HASH_BITS-1:HASH_SET_LSB]     hash;
  logic [HANDLE_BITS-1:0]              handle;
  logic                                prefetch;
  logic                                pipe;
  logic                                tied;

  logic [WAYS-1:0]                     candidate;
  logic [WAYS-1:0]                     candidate_held;
  logic [WAYS-1:0]                     candidate_now;
  logic [WAYS-1:0][VERSION_BITS-1:0]   version;
  logic [WAYS-1:0][VERSION_BITS-1:0]   version_held;
  logic                                cached;
  logic [WAY_BITS-1:0]                 single_way;
  logic [WAY_BITS-1:0]                 way;

  // S2 lookup register
  fsc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    key      <= issue_key;
    hash     <= issue_hash;
    handle   <= issue_handle;
    prefetch <= issue_prefetch;
    pipe     <= issue_pipe;
    tied     <= issue_tied;
  end

  // Occupancy and tie steps
  // A lookup to a tied set stays four cycles and reads one way a cycle,
  // while S1 stays closed for the three slots after its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      step  <= '0;
    end else begin
      valid <= issue || hold;
      if (issue) begin
        step <= '0;
      end else if (hold) begin
        step <= step + 1'b1;
      end
    end
  end

  assign first = (step == '0);
  assign hold  = valid && tied && (step != WAY_BITS'(WAYS - 1));

  // Tag compare per way
  // A way is a candidate when the set holds the lookup's bucket in way 0
  // and the way holds a present rule with the lookup's signature.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic bucket_match;
    logic signature_match;

    assign bucket_match    = (tag_read_data[w][TAG_BUCKET_LSB +: BUCKET_TAG_BITS]
                              == hash[HASH_TAG_LSB +: BUCKET_TAG_BITS]);
    assign signature_match = (tag_read_data[w][TAG_SIGNATURE_LSB +: SIGNATURE_BITS]
                              == hash[HASH_SIGNATURE_LSB +: SIGNATURE_BITS]);
    assign candidate[w]    = cached
                             && tag_read_data[w][TAG_VALID_BIT]
                             && tag_read_data[w][TAG_PRESENT_BIT]
                             && bucket_match
                             && signature_match;
    assign version[w]      = tag_read_data[w][TAG_VERSION_LSB +: VERSION_BITS];

    if (w == 0) begin : g_cached
      assign cached = tag_read_data[0][TAG_VALID_BIT] && bucket_match;
    end
  end

  // Tag results for the later steps
  // The tag macros are read only in the first step, so the later steps of
  // a tied lookup use these copies.
  always_ff @(posedge clk) begin
    if (valid && first) begin
      candidate_held <= candidate;
      version_held   <= version;
    end
  end

  assign candidate_now = first ? candidate : candidate_held;

  // Data address
  // An untied set has at most one candidate. A tied set reads way 0 to 3
  // in turn and enables the macros only for candidates.
  always_comb begin
    single_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (candidate[w]) begin
        single_way = single_way | WAY_BITS'(w);
      end
    end
  end

  assign way          = tied ? step : single_way;
  assign data_enable  = valid && (tied ? candidate_now[step] : (candidate != '0));
  assign data_address = {hash[HASH_SET_LSB +: SET_BITS], way};

  // RSS entry
  assign rss_index = hash[HASH_RSS_LSB +: $clog2(RSS_ENTRIES)];

  // Drain view
  assign busy = valid;
  assign set  = hash[HASH_SET_LSB +: SET_BITS];

  // Into S3
  assign next_valid     = valid;
  assign next_read      = data_enable;
  assign next_first     = valid && first;
  assign next_last      = valid && !hold;
  assign next_version   = first ? version[way] : version_held[way];
  assign next_key       = key;
  assign next_handle    = handle;
  assign next_prefetch  = prefetch;
  assign next_pipe      = pipe;
  assign next_bucket    = hash[BUCKET_BITS-1:HASH_SET_LSB];
  assign next_cached    = cached;
  assign next_rss_queue = rss_queue;

endmodule
