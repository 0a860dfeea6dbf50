// ----------------------------------------------------------------------
// fsc_slice_miss.sv
// Miss entries and fetch push
// ----------------------------------------------------------------------

module fsc_slice_miss
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [2:0]                          slice_id,

  // Miss of a finished lookup
  input  logic                                miss_request,
  input  logic [BUCKET_BITS-1:HASH_SET_LSB]   miss_bucket,
  input  logic                                miss_error,

  // Message checks from the writer
  input  logic                                fill_check,
  input  logic                                update_check,
  input  logic [7:0]                          check_tag,
  input  logic [BUCKET_BITS-1:HASH_SET_LSB]   check_bucket,
  output logic                                entry_ready,
  output logic                                entry_error,

  // Fetch channel
  output logic                                fetch_valid,
  output logic [BUCKET_BITS-1:0]              fetch_bucket,
  output logic [$clog2(MISS_ENTRIES)-1:0]     fetch_entry,
  input  logic                                fetch_credit
);

  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);
  localparam int SET_BITS   = $clog2(SETS);

  logic [MISS_ENTRIES-1:0]             pending;
  logic [MISS_ENTRIES-1:0]             stale;
  logic [MISS_ENTRIES-1:0]             unsent;
  logic [MISS_ENTRIES-1:0]             error;
  logic [BUCKET_BITS-1:HASH_SET_LSB]   entry_bucket [MISS_ENTRIES];
  logic                                credit;

  logic [ENTRY_BITS-1:0]               check_entry;
  logic                                names_slice;
  logic [MISS_ENTRIES-1:0]             set_match;
  logic [MISS_ENTRIES-1:0]             bucket_match;
  logic                                allocate;
  logic [ENTRY_BITS-1:0]               free_entry;
  logic [MISS_ENTRIES-1:0]             allocate_mask;
  logic [MISS_ENTRIES-1:0]             release_mask;
  logic [MISS_ENTRIES-1:0]             stale_mask;
  logic                                send;
  logic [ENTRY_BITS-1:0]               send_entry;
  logic [MISS_ENTRIES-1:0]             send_mask;

  // Entry compares
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_match
    assign set_match[e]    = pending[e]
                             && (entry_bucket[e][HASH_SET_LSB +: SET_BITS]
                                 == miss_bucket[HASH_SET_LSB +: SET_BITS]);
    assign bucket_match[e] = pending[e] && (entry_bucket[e] == check_bucket);
  end

  // Allocation
  // A set with a pending entry, whatever its bucket, sends no second fetch.
  always_comb begin
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!pending[e]) begin
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign allocate      = miss_request && (set_match == '0) && (pending != '1);
  assign allocate_mask = allocate ? (MISS_ENTRIES'(1) << free_entry) : '0;

  // Message effects
  // A FILL releases the entry its tag names if that entry waits for its
  // bucket, and an UPDATE marks every entry of its bucket stale.
  assign check_entry  = check_tag[ENTRY_BITS-1:0];
  assign names_slice  = (check_tag[7:ENTRY_BITS] == (8 - ENTRY_BITS)'(slice_id));
  assign entry_ready  = names_slice && bucket_match[check_entry] && !stale[check_entry];
  assign entry_error  = error[check_entry];
  assign release_mask = (fill_check && names_slice && bucket_match[check_entry])
                        ? (MISS_ENTRIES'(1) << check_entry) : '0;
  assign stale_mask   = update_check ? bucket_match : '0;

  // Fetch choice
  always_comb begin
    send_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (unsent[e]) begin
        send_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign send      = credit && (unsent != '0);
  assign send_mask = send ? (MISS_ENTRIES'(1) << send_entry) : '0;

  // Entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      stale   <= '0;
      unsent  <= '0;
    end else begin
      pending <= (pending | allocate_mask) & ~release_mask;
      stale   <= (stale | stale_mask) & ~release_mask;
      unsent  <= (unsent | allocate_mask) & ~send_mask & ~release_mask;
    end
  end

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (allocate_mask[e]) begin
        entry_bucket[e] <= miss_bucket;
        error[e]        <= miss_error;
      end
    end
  end

  // Fetch register and credit
  always_ff @(posedge clk) begin
    if (reset) begin
      credit      <= 1'b1;
      fetch_valid <= 1'b0;
    end else begin
      credit      <= fetch_credit || (credit && !send);
      fetch_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      fetch_bucket <= {entry_bucket[send_entry], slice_id};
      fetch_entry  <= send_entry;
    end
  end

endmodule
