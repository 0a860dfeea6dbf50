// ----------------------------------------------------------------------
// fsc_slice.sv
// One cache slice, hardened and placed eight times
// ----------------------------------------------------------------------

module fsc_slice
  import fsc_pkg::*;
(
  // Clock, reset and test (south edge)
  input  logic                          clk,
  input  logic                          reset,
  input  logic [2:0]                    slice_id,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,

  // Request bus from the west, both pipes
  input  logic                          req0_valid,
  input  logic [KEY_BITS-1:0]           req0_key,
  input  logic [HASH_BITS-1:0]          req0_hash,
  input  logic [HANDLE_BITS-1:0]        req0_handle,
  input  logic                          req0_prefetch,
  input  logic                          req1_valid,
  input  logic [KEY_BITS-1:0]           req1_key,
  input  logic [HASH_BITS-1:0]          req1_hash,
  input  logic [HANDLE_BITS-1:0]        req1_handle,
  input  logic                          req1_prefetch,

  // Request bus repeated east from S0
  output logic                          fwd0_valid,
  output logic [KEY_BITS-1:0]           fwd0_key,
  output logic [HASH_BITS-1:0]          fwd0_hash,
  output logic [HANDLE_BITS-1:0]        fwd0_handle,
  output logic                          fwd0_prefetch,
  output logic                          fwd1_valid,
  output logic [KEY_BITS-1:0]           fwd1_key,
  output logic [HASH_BITS-1:0]          fwd1_hash,
  output logic [HANDLE_BITS-1:0]        fwd1_handle,
  output logic                          fwd1_prefetch,

  // Own results and status, west edge
  output logic                          rsp_valid,
  output logic                          rsp_pipe,
  output logic [HANDLE_BITS-1:0]        rsp_handle,
  output logic [1:0]                    rsp_status,
  output logic [QUEUE_BITS-1:0]         rsp_queue,
  input  logic                          rsp_credit,
  output logic                          req_credit,
  output logic                          init_done,

  // East neighbour's results and status, carried west
  input  logic                          thru_rsp_valid_in,
  input  logic                          thru_rsp_pipe_in,
  input  logic [HANDLE_BITS-1:0]        thru_rsp_handle_in,
  input  logic [1:0]                    thru_rsp_status_in,
  input  logic [QUEUE_BITS-1:0]         thru_rsp_queue_in,
  input  logic                          thru_req_credit_in,
  input  logic                          thru_init_done_in,
  output logic                          thru_rsp_valid,
  output logic                          thru_rsp_pipe,
  output logic [HANDLE_BITS-1:0]        thru_rsp_handle,
  output logic [1:0]                    thru_rsp_status,
  output logic [QUEUE_BITS-1:0]         thru_rsp_queue,
  output logic                          thru_req_credit,
  output logic                          thru_init_done,

  // Result credit for the east neighbour, carried east
  input  logic                          thru_rsp_credit_in,
  output logic                          thru_rsp_credit,

  // Fill bus from the east, and its repeat to the west
  input  logic                          fill_valid,
  input  logic [2:0]                    fill_slice,
  input  logic                          fill_last,
  input  logic [BEAT_BITS-1:0]          fill_data,
  output logic                          fill_out_valid,
  output logic [2:0]                    fill_out_slice,
  output logic                          fill_out_last,
  output logic [BEAT_BITS-1:0]          fill_out_data,
  output logic                          fill_credit,

  // West neighbour's message credit, carried east
  input  logic                          thru_fill_credit_in,
  output logic                          thru_fill_credit,

  // Own fetch requests, east edge
  output logic                          fetch_valid,
  output logic [BUCKET_BITS-1:0]        fetch_bucket,
  output logic [1:0]                    fetch_entry,
  input  logic                          fetch_credit,

  // West neighbour's fetch requests, carried east
  input  logic                          thru_fetch_valid_in,
  input  logic [BUCKET_BITS-1:0]        thru_fetch_bucket_in,
  input  logic [1:0]                    thru_fetch_entry_in,
  output logic                          thru_fetch_valid,
  output logic [BUCKET_BITS-1:0]        thru_fetch_bucket,
  output logic [1:0]                    thru_fetch_entry,

  // Fetch credit for the west neighbour, carried west
  input  logic                          thru_fetch_credit_in,
  output logic                          thru_fetch_credit
);

  localparam int SET_BITS     = $clog2(SETS);
  localparam int ROW_ADDRESS  = $clog2(SETS * WAYS);
  localparam int WORD_BITS    = ROW_BITS / 3;
  localparam int RSS_BITS     = $clog2(RSS_ENTRIES);

  // S0
  logic                                        mine0;
  logic                                        mine1;

  // Request queue
  logic                                        head_valid;
  logic [KEY_BITS-1:0]                         head_key;
  logic [HASH_BITS-1:HASH_SET_LSB]             head_hash;
  logic [HANDLE_BITS-1:0]                      head_handle;
  logic                                        head_prefetch;
  logic                                        head_pipe;
  logic                                        take_head;
  logic                                        take_bypass0;
  logic                                        take_bypass1;

  // S1
  logic                                        hold;
  logic                                        issue;
  logic                                        load;
  logic [KEY_BITS-1:0]                         issue_key;
  logic [HASH_BITS-1:HASH_SET_LSB]             issue_hash;
  logic [HANDLE_BITS-1:0]                      issue_handle;
  logic                                        issue_prefetch;
  logic                                        issue_pipe;
  logic                                        issue_tied;

  // Tag macros
  logic                                        tag_enable;
  logic                                        tag_write;
  logic [SET_BITS-1:0]                         tag_address;
  logic [WAYS-1:0][TAG_BITS-1:0]               tag_write_data;
  logic [WAYS-1:0][TAG_BITS-1:0]               tag_read_data;

  // S2
  logic [RSS_BITS-1:0]                         rss_index;
  logic [QUEUE_BITS-1:0]                       rss_queue;
  logic                                        lookup_data_enable;
  logic [ROW_ADDRESS-1:0]                      lookup_data_address;
  logic                                        s2_busy;
  logic [SET_BITS-1:0]                         s2_set;
  logic                                        next_valid;
  logic                                        next_read;
  logic                                        next_first;
  logic                                        next_last;
  logic [VERSION_BITS-1:0]                     next_version;
  logic [KEY_BITS-1:0]                         next_key;
  logic [HANDLE_BITS-1:0]                      next_handle;
  logic                                        next_prefetch;
  logic                                        next_pipe;
  logic [BUCKET_BITS-1:HASH_SET_LSB]           next_bucket;
  logic                                        next_cached;
  logic [QUEUE_BITS-1:0]                       next_rss_queue;

  // Data macros
  logic                                        data_enable;
  logic [ROW_ADDRESS-1:0]                      data_address;
  logic [ROW_BITS-1:0]                         data_read_data;

  // S3
  logic                                        s3_busy;
  logic [SET_BITS-1:0]                         s3_set;
  logic                                        miss_request;
  logic [BUCKET_BITS-1:HASH_SET_LSB]           miss_bucket;
  logic                                        miss_error;

  // Sweep
  logic                                        sweeping;
  logic [SET_BITS-1:0]                         sweep_set;

  // Messages
  logic                                        message_start;
  logic                                        message_update;
  logic [7:0]                                  message_tag;
  logic [BUCKET_BITS-1:HASH_SET_LSB]           message_bucket;
  logic [VERSION_BITS-1:0]                     message_version;
  logic [WAYS-1:0]                             message_present;
  logic [WAYS-1:0][SIGNATURE_BITS-1:0]         message_signature;
  logic                                        message_invert;
  logic [WAYS-1:0][KEY_BITS+QUEUE_BITS-1:0]    message_rule;
  logic                                        rss_write;
  logic [RSS_BITS-1:0]                         rss_write_index;
  logic [QUEUE_BITS-1:0]                       rss_write_queue;

  // Writer
  logic                                        writer_done;
  logic                                        writer_request;
  logic                                        writer_busy;
  logic                                        writer_grant;
  logic [SET_BITS-1:0]                         writer_set;
  logic                                        block;
  logic                                        unblock;
  logic                                        tie_write;
  logic                                        tie_value;
  logic                                        writer_tag_write;
  logic [WAYS-1:0][TAG_BITS-1:0]               writer_tag_data;
  logic                                        fill_check;
  logic                                        update_check;
  logic                                        entry_ready;
  logic                                        entry_error;
  logic                                        writer_data_write;
  logic [ROW_ADDRESS-1:0]                      writer_data_address;
  logic [ROW_BITS-1:0]                         writer_data;

  // ----------------------------------------------------------------------
  // S0 and request queue
  // ----------------------------------------------------------------------

  fsc_slice_input u_input_0 (
    .clk          (clk),
    .reset        (reset),
    .slice_id     (slice_id),
    .req_valid    (req0_valid),
    .req_key      (req0_key),
    .req_hash     (req0_hash),
    .req_handle   (req0_handle),
    .req_prefetch (req0_prefetch),
    .fwd_valid    (fwd0_valid),
    .fwd_key      (fwd0_key),
    .fwd_hash     (fwd0_hash),
    .fwd_handle   (fwd0_handle),
    .fwd_prefetch (fwd0_prefetch),
    .mine         (mine0)
  );

  fsc_slice_input u_input_1 (
    .clk          (clk),
    .reset        (reset),
    .slice_id     (slice_id),
    .req_valid    (req1_valid),
    .req_key      (req1_key),
    .req_hash     (req1_hash),
    .req_handle   (req1_handle),
    .req_prefetch (req1_prefetch),
    .fwd_valid    (fwd1_valid),
    .fwd_key      (fwd1_key),
    .fwd_hash     (fwd1_hash),
    .fwd_handle   (fwd1_handle),
    .fwd_prefetch (fwd1_prefetch),
    .mine         (mine1)
  );

  fsc_slice_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .mine0         (mine0),
    .key0          (fwd0_key),
    .hash0         (fwd0_hash[HASH_BITS-1:HASH_SET_LSB]),
    .handle0       (fwd0_handle),
    .prefetch0     (fwd0_prefetch),
    .mine1         (mine1),
    .key1          (fwd1_key),
    .hash1         (fwd1_hash[HASH_BITS-1:HASH_SET_LSB]),
    .handle1       (fwd1_handle),
    .prefetch1     (fwd1_prefetch),
    .take_head     (take_head),
    .take_bypass0  (take_bypass0),
    .take_bypass1  (take_bypass1),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .head_hash     (head_hash),
    .head_handle   (head_handle),
    .head_prefetch (head_prefetch),
    .head_pipe     (head_pipe)
  );

  // ----------------------------------------------------------------------
  // S1 arbitration and tag macros
  // ----------------------------------------------------------------------

  fsc_slice_arbiter u_arbiter (
    .clk              (clk),
    .reset            (reset),
    .mine0            (mine0),
    .key0             (fwd0_key),
    .hash0            (fwd0_hash[HASH_BITS-1:HASH_SET_LSB]),
    .handle0          (fwd0_handle),
    .prefetch0        (fwd0_prefetch),
    .mine1            (mine1),
    .key1             (fwd1_key),
    .hash1            (fwd1_hash[HASH_BITS-1:HASH_SET_LSB]),
    .handle1          (fwd1_handle),
    .prefetch1        (fwd1_prefetch),
    .head_valid       (head_valid),
    .head_key         (head_key),
    .head_hash        (head_hash),
    .head_handle      (head_handle),
    .head_prefetch    (head_prefetch),
    .head_pipe        (head_pipe),
    .take_head        (take_head),
    .take_bypass0     (take_bypass0),
    .take_bypass1     (take_bypass1),
    .hold             (hold),
    .sweeping         (sweeping),
    .sweep_set        (sweep_set),
    .writer_request   (writer_request),
    .writer_busy      (writer_busy),
    .writer_set       (writer_set),
    .writer_tag_write (writer_tag_write),
    .writer_tag_data  (writer_tag_data),
    .writer_grant     (writer_grant),
    .block            (block),
    .unblock          (unblock),
    .tie_write        (tie_write),
    .tie_value        (tie_value),
    .rsp_credit       (rsp_credit),
    .req_credit       (req_credit),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_address      (tag_address),
    .tag_write_data   (tag_write_data),
    .issue            (issue),
    .load             (load),
    .issue_key        (issue_key),
    .issue_hash       (issue_hash),
    .issue_handle     (issue_handle),
    .issue_prefetch   (issue_prefetch),
    .issue_pipe       (issue_pipe),
    .issue_tied       (issue_tied)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_ram
    fsc_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (tag_address),
      .write_data (tag_write_data[w]),
      .read_data  (tag_read_data[w])
    );
  end

  fsc_slice_sweep u_sweep (
    .clk       (clk),
    .reset     (reset),
    .sweeping  (sweeping),
    .sweep_set (sweep_set),
    .init_done (init_done)
  );

  // ----------------------------------------------------------------------
  // S2 tag compare and data macros
  // ----------------------------------------------------------------------

  fsc_slice_tag_compare u_tag_compare (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue          (issue),
    .load           (load),
    .issue_key      (issue_key),
    .issue_hash     (issue_hash),
    .issue_handle   (issue_handle),
    .issue_prefetch (issue_prefetch),
    .issue_pipe     (issue_pipe),
    .issue_tied     (issue_tied),
    .hold           (hold),
    .tag_read_data  (tag_read_data),
    .rss_index      (rss_index),
    .rss_queue      (rss_queue),
    .data_enable    (lookup_data_enable),
    .data_address   (lookup_data_address),
    .busy           (s2_busy),
    .set            (s2_set),
    .next_valid     (next_valid),
    .next_read      (next_read),
    .next_first     (next_first),
    .next_last      (next_last),
    .next_version   (next_version),
    .next_key       (next_key),
    .next_handle    (next_handle),
    .next_prefetch  (next_prefetch),
    .next_pipe      (next_pipe),
    .next_bucket    (next_bucket),
    .next_cached    (next_cached),
    .next_rss_queue (next_rss_queue)
  );

  fsc_slice_rss u_rss (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (rss_write),
    .write_index (rss_write_index),
    .write_queue (rss_write_queue),
    .read_index  (rss_index),
    .read_queue  (rss_queue)
  );

  // Data port
  // Lookups and the writer never meet here, because the writer holds the
  // S1 slot before each of its row writes.
  assign data_enable  = writer_data_write || lookup_data_enable;
  assign data_address = writer_data_write ? writer_data_address : lookup_data_address;

  for (genvar word = 0; word < 3; word++) begin : g_data_ram
    fsc_data_ram u_data_ram (
      .clk        (clk),
      .enable     (data_enable),
      .write      (writer_data_write),
      .address    (data_address),
      .write_data (writer_data[word * WORD_BITS +: WORD_BITS]),
      .read_data  (data_read_data[word * WORD_BITS +: WORD_BITS])
    );
  end

  // ----------------------------------------------------------------------
  // S3 key compare and result
  // ----------------------------------------------------------------------

  fsc_slice_key_compare u_key_compare (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .next_valid     (next_valid),
    .next_read      (next_read),
    .next_first     (next_first),
    .next_last      (next_last),
    .next_version   (next_version),
    .next_key       (next_key),
    .next_handle    (next_handle),
    .next_prefetch  (next_prefetch),
    .next_pipe      (next_pipe),
    .next_bucket    (next_bucket),
    .next_cached    (next_cached),
    .next_rss_queue (next_rss_queue),
    .row            (data_read_data),
    .busy           (s3_busy),
    .set            (s3_set),
    .miss_request   (miss_request),
    .miss_bucket    (miss_bucket),
    .miss_error     (miss_error),
    .rsp_valid      (rsp_valid),
    .rsp_pipe       (rsp_pipe),
    .rsp_handle     (rsp_handle),
    .rsp_status     (rsp_status),
    .rsp_queue      (rsp_queue)
  );

  fsc_slice_miss u_miss (
    .clk          (clk),
    .reset        (reset),
    .slice_id     (slice_id),
    .miss_request (miss_request),
    .miss_bucket  (miss_bucket),
    .miss_error   (miss_error),
    .fill_check   (fill_check),
    .update_check (update_check),
    .check_tag    (message_tag),
    .check_bucket (message_bucket),
    .entry_ready  (entry_ready),
    .entry_error  (entry_error),
    .fetch_valid  (fetch_valid),
    .fetch_bucket (fetch_bucket),
    .fetch_entry  (fetch_entry),
    .fetch_credit (fetch_credit)
  );

  // ----------------------------------------------------------------------
  // Messages and writer
  // ----------------------------------------------------------------------

  fsc_slice_message u_message (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .fill_valid        (fill_valid),
    .fill_slice        (fill_slice),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_out_valid    (fill_out_valid),
    .fill_out_slice    (fill_out_slice),
    .fill_out_last     (fill_out_last),
    .fill_out_data     (fill_out_data),
    .writer_done       (writer_done),
    .fill_credit       (fill_credit),
    .message_start     (message_start),
    .message_update    (message_update),
    .message_tag       (message_tag),
    .message_bucket    (message_bucket),
    .message_version   (message_version),
    .message_present   (message_present),
    .message_signature (message_signature),
    .message_invert    (message_invert),
    .message_rule      (message_rule),
    .rss_write         (rss_write),
    .rss_index         (rss_write_index),
    .rss_queue         (rss_write_queue)
  );

  fsc_slice_writer u_writer (
    .clk               (clk),
    .reset             (reset),
    .message_start     (message_start),
    .message_update    (message_update),
    .message_bucket    (message_bucket),
    .message_version   (message_version),
    .message_present   (message_present),
    .message_signature (message_signature),
    .message_invert    (message_invert),
    .message_rule      (message_rule),
    .done              (writer_done),
    .s2_busy           (s2_busy),
    .s2_set            (s2_set),
    .s3_busy           (s3_busy),
    .s3_set            (s3_set),
    .slot_request      (writer_request),
    .slot_busy         (writer_busy),
    .grant             (writer_grant),
    .set               (writer_set),
    .block             (block),
    .unblock           (unblock),
    .tie_write         (tie_write),
    .tie_value         (tie_value),
    .way0_valid        (tag_read_data[0][TAG_VALID_BIT]),
    .way0_bucket_tag   (tag_read_data[0][TAG_BUCKET_LSB +: BUCKET_TAG_BITS]),
    .way0_version      (tag_read_data[0][TAG_VERSION_LSB +: VERSION_BITS]),
    .tag_write         (writer_tag_write),
    .tag_write_data    (writer_tag_data),
    .fill_check        (fill_check),
    .update_check      (update_check),
    .entry_ready       (entry_ready),
    .entry_error       (entry_error),
    .data_write        (writer_data_write),
    .data_address      (writer_data_address),
    .data_write_data   (writer_data)
  );

  // ----------------------------------------------------------------------
  // Passthrough and test
  // ----------------------------------------------------------------------

  fsc_slice_passthrough u_passthrough (
    .clk             (clk),
    .reset           (reset),
    .rsp_valid_in    (thru_rsp_valid_in),
    .rsp_pipe_in     (thru_rsp_pipe_in),
    .rsp_handle_in   (thru_rsp_handle_in),
    .rsp_status_in   (thru_rsp_status_in),
    .rsp_queue_in    (thru_rsp_queue_in),
    .req_credit_in   (thru_req_credit_in),
    .init_done_in    (thru_init_done_in),
    .rsp_valid       (thru_rsp_valid),
    .rsp_pipe        (thru_rsp_pipe),
    .rsp_handle      (thru_rsp_handle),
    .rsp_status      (thru_rsp_status),
    .rsp_queue       (thru_rsp_queue),
    .req_credit      (thru_req_credit),
    .init_done       (thru_init_done),
    .rsp_credit_in   (thru_rsp_credit_in),
    .rsp_credit      (thru_rsp_credit),
    .fill_credit_in  (thru_fill_credit_in),
    .fill_credit     (thru_fill_credit),
    .fetch_valid_in  (thru_fetch_valid_in),
    .fetch_bucket_in (thru_fetch_bucket_in),
    .fetch_entry_in  (thru_fetch_entry_in),
    .fetch_valid     (thru_fetch_valid),
    .fetch_bucket    (thru_fetch_bucket),
    .fetch_entry     (thru_fetch_entry),
    .fetch_credit_in (thru_fetch_credit_in),
    .fetch_credit    (thru_fetch_credit)
  );

  // Scan chains are stitched into the netlist after synthesis, so the RTL
  // ties scan_out low and leaves scan_in and test_mode unread.
  assign scan_out = '0;

endmodule
