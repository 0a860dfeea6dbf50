// ----------------------------------------------------------------------
// fsc_dispatch_window.sv
// Dispatch window and edge register of one pipe
// ----------------------------------------------------------------------

module fsc_dispatch_window
  import fsc_pkg::*;
#(
  parameter int QUERIES = 1
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   sweep_done,

  // Lookup port
  input  logic                                   req_valid,
  output logic                                   req_ready,
  input  logic [KEY_BITS-1:0]                    req_key,
  input  logic [HASH_BITS-1:0]                   req_hash,
  input  logic [HANDLE_BITS-1:0]                 req_handle,
  input  logic                                   req_prefetch,
  output logic                                   accepted,

  // Entries, and the oldest entry of each query
  output logic [WINDOW_ENTRIES-1:0]              entry_valid,
  output logic [WINDOW_ENTRIES-1:0][2:0]         entry_slice,
  output logic [WINDOW_ENTRIES-1:0]              next_entry,
  output logic [WINDOW_ENTRIES-1:0]              write,
  input  logic [QUERIES-1:0][WINDOW_ENTRIES-1:0] request,
  output logic [QUERIES-1:0][WINDOW_ENTRIES-1:0] oldest,

  // Entry sent this cycle
  input  logic [WINDOW_ENTRIES-1:0]              pick,
  output logic [KEY_BITS-1:0]                    out_key,
  output logic [HASH_BITS-1:0]                   out_hash,
  output logic [HANDLE_BITS-1:0]                 out_handle,
  output logic                                   out_prefetch
);

  logic [WINDOW_ENTRIES-1:0] valid_q;
  logic                      ready_q;
  logic                      accepted_q;
  logic                      accept;
  logic                      found;
  logic [WINDOW_ENTRIES-1:0] free_entry;
  logic [WINDOW_ENTRIES-1:0] valid_next;
  logic [KEY_BITS-1:0]       entry_key      [WINDOW_ENTRIES];
  logic [HASH_BITS-1:0]      entry_hash     [WINDOW_ENTRIES];
  logic [HANDLE_BITS-1:0]    entry_handle   [WINDOW_ENTRIES];
  logic [WINDOW_ENTRIES-1:0] entry_prefetch;

  // Lowest free entry takes the next lookup
  always_comb begin
    found = 1'b0;
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      free_entry[i] = !valid_q[i] && !found;
      found         = found || !valid_q[i];
    end
  end

  assign accept = req_valid && ready_q;
  assign write  = {WINDOW_ENTRIES{accept}} & free_entry;

  // Entry storage, one clock gate per entry
  for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : g_entry
    logic                   entry_clk;
    logic [KEY_BITS-1:0]    key_q;
    logic [HASH_BITS-1:0]   hash_q;
    logic [HANDLE_BITS-1:0] handle_q;
    logic                   prefetch_q;

    fsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q      <= req_key;
      hash_q     <= req_hash;
      handle_q   <= req_handle;
      prefetch_q <= req_prefetch;
    end

    assign entry_key[i]      = key_q;
    assign entry_hash[i]     = hash_q;
    assign entry_handle[i]   = handle_q;
    assign entry_prefetch[i] = prefetch_q;
    assign entry_slice[i]    = hash_q[HASH_SLICE_LSB +: 3];
  end

  // Age order
  fsc_age_matrix #(
    .ENTRIES (WINDOW_ENTRIES),
    .PORTS   (QUERIES)
  ) u_age (
    .clk     (clk),
    .reset   (reset),
    .insert  (write),
    .request (request),
    .oldest  (oldest)
  );

  // Occupancy and ready
  assign valid_next = (valid_q & ~pick) | write;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= '0;
      ready_q    <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      valid_q    <= valid_next;
      ready_q    <= sweep_done && !(&valid_next);
      accepted_q <= accept;
    end
  end

  assign entry_valid = valid_q;
  assign next_entry  = free_entry;
  assign req_ready   = ready_q;
  assign accepted    = accepted_q;

  // Picked entry onto the request bus
  always_comb begin
    out_key      = '0;
    out_hash     = '0;
    out_handle   = '0;
    out_prefetch = 1'b0;
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      out_key      = out_key | ({KEY_BITS{pick[i]}} & entry_key[i]);
      out_hash     = out_hash | ({HASH_BITS{pick[i]}} & entry_hash[i]);
      out_handle   = out_handle | ({HANDLE_BITS{pick[i]}} & entry_handle[i]);
      out_prefetch = out_prefetch | (pick[i] & entry_prefetch[i]);
    end
  end

endmodule
