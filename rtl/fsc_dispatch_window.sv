// ----------------------------------------------------------------------
// fsc_dispatch_window.sv
// Port register and dispatch window of one pipe
// ----------------------------------------------------------------------

module fsc_dispatch_window
  import fsc_pkg::*;
#(
  parameter  int QUERIES = 1,
  // Entries behind the port register
  localparam int ENTRIES = WINDOW_ENTRIES - 1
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

  // Lookup in the port register, and whether it is sent this cycle
  output logic                                   port_valid,
  output logic [2:0]                             port_slice,
  input  logic                                   port_pick,

  // Entries, and the oldest entry of each query
  output logic [ENTRIES-1:0]                     entry_valid,
  output logic [ENTRIES-1:0][2:0]                entry_slice,
  output logic [ENTRIES-1:0]                     next_entry,
  output logic [ENTRIES-1:0]                     write,
  input  logic [QUERIES-1:0][ENTRIES-1:0]        request,
  output logic [QUERIES-1:0][ENTRIES-1:0]        oldest,

  // Entry sent this cycle
  input  logic [ENTRIES-1:0]                     pick,
  output logic [KEY_BITS-1:0]                    out_key,
  output logic [HASH_BITS-1:0]                   out_hash,
  output logic [HANDLE_BITS-1:0]                 out_handle,
  output logic                                   out_prefetch
);

  localparam int COUNT_BITS = $clog2(WINDOW_ENTRIES + 1);

  logic                      pin_valid_q;
  logic                      open_q;
  logic                      kept_q;
  logic                      kept_next;
  logic                      port_clk;
  logic [KEY_BITS-1:0]       port_key_q;
  logic [HASH_BITS-1:0]      port_hash_q;
  logic [HANDLE_BITS-1:0]    port_handle_q;
  logic                      port_prefetch_q;

  logic [ENTRIES-1:0]        valid_q;
  logic                      ready_q;
  logic                      accepted_q;
  logic                      found;
  logic [ENTRIES-1:0]        free_entry;
  logic [ENTRIES-1:0]        valid_next;
  logic [COUNT_BITS-1:0]     taken;
  logic [KEY_BITS-1:0]       entry_key      [ENTRIES];
  logic [HASH_BITS-1:0]      entry_hash     [ENTRIES];
  logic [HANDLE_BITS-1:0]    entry_handle   [ENTRIES];
  logic [ENTRIES-1:0]        entry_prefetch;

  // ====================================================================
  // Port register
  // ====================================================================

  // Each pin drives one flop and nothing else. The valid is taken as it
  // comes and qualified afterwards by the ready that the pin saw. The
  // fields load only while ready is presented, so a lookup that waits here
  // is kept.
  always_ff @(posedge clk) begin
    pin_valid_q <= req_valid;
  end

  fsc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_key_q      <= req_key;
    port_hash_q     <= req_hash;
    port_handle_q   <= req_handle;
    port_prefetch_q <= req_prefetch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
    end else begin
      open_q <= ready_q;
    end
  end

  assign port_valid = (pin_valid_q && open_q) || kept_q;
  assign port_slice = port_hash_q[HASH_SLICE_LSB +: 3];

  // ====================================================================
  // Entries
  // ====================================================================

  // The port register is the window's youngest place. Its lookup moves
  // into the lowest free entry unless it is sent, and stays while every
  // entry is taken.
  always_comb begin
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_entry[i] = !valid_q[i] && !found;
      found         = found || !valid_q[i];
    end
  end

  assign write = {ENTRIES{port_valid && !port_pick}} & free_entry;

  // Entry storage, one clock gate per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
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
      key_q      <= port_key_q;
      hash_q     <= port_hash_q;
      handle_q   <= port_handle_q;
      prefetch_q <= port_prefetch_q;
    end

    assign entry_key[i]      = key_q;
    assign entry_hash[i]     = hash_q;
    assign entry_handle[i]   = handle_q;
    assign entry_prefetch[i] = prefetch_q;
    assign entry_slice[i]    = hash_q[HASH_SLICE_LSB +: 3];
  end

  // Age order. The port register is younger than every entry.
  fsc_age_matrix #(
    .ENTRIES (ENTRIES),
    .PORTS   (QUERIES)
  ) u_age (
    .clk     (clk),
    .reset   (reset),
    .insert  (write),
    .request (request),
    .oldest  (oldest)
  );

  // ====================================================================
  // Occupancy and ready
  // ====================================================================

  // Ready is registered before the pin's valid is known, so the port
  // register counts as taken in every cycle that follows a ready. Ready is
  // high only when an entry will be free for the port register's lookup at
  // the next edge.
  assign valid_next = (valid_q & ~pick) | write;
  assign kept_next  = port_valid && !port_pick && !found;

  always_comb begin
    taken = COUNT_BITS'(ready_q || kept_next);
    for (int i = 0; i < ENTRIES; i++) begin
      taken = taken + COUNT_BITS'(valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= '0;
      kept_q     <= 1'b0;
      ready_q    <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      valid_q    <= valid_next;
      kept_q     <= kept_next;
      ready_q    <= sweep_done && taken < COUNT_BITS'(WINDOW_ENTRIES);
      accepted_q <= pin_valid_q && open_q;
    end
  end

  assign entry_valid = valid_q;
  assign next_entry  = free_entry;
  assign req_ready   = ready_q;
  assign accepted    = accepted_q;

  // ====================================================================
  // Request bus
  // ====================================================================

  // Picked entry or the port register
  always_comb begin
    out_key      = {KEY_BITS{port_pick}} & port_key_q;
    out_hash     = {HASH_BITS{port_pick}} & port_hash_q;
    out_handle   = {HANDLE_BITS{port_pick}} & port_handle_q;
    out_prefetch = port_pick & port_prefetch_q;
    for (int i = 0; i < ENTRIES; i++) begin
      out_key      = out_key | ({KEY_BITS{pick[i]}} & entry_key[i]);
      out_hash     = out_hash | ({HASH_BITS{pick[i]}} & entry_hash[i]);
      out_handle   = out_handle | ({HANDLE_BITS{pick[i]}} & entry_handle[i]);
      out_prefetch = out_prefetch | (pick[i] & entry_prefetch[i]);
    end
  end

endmodule
