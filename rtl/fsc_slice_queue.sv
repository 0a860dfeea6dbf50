// ----------------------------------------------------------------------
// fsc_slice_queue.sv
// Request queue shared by both pipes
// ----------------------------------------------------------------------

module fsc_slice_queue
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // S0 requests
  input  logic                                mine0,
  input  logic [KEY_BITS-1:0]                 key0,
  input  logic [HASH_BITS-1:HASH_SET_LSB]     hash0,
  input  logic [HANDLE_BITS-1:0]              handle0,
  input  logic                                prefetch0,
  input  logic                                mine1,
  input  logic [KEY_BITS-1:0]                 key1,
  input  logic [HASH_BITS-1:HASH_SET_LSB]     hash1,
  input  logic [HANDLE_BITS-1:0]              handle1,
  input  logic                                prefetch1,

  // Moves decided in S1
  input  logic                                take_head,
  input  logic                                take_bypass0,
  input  logic                                take_bypass1,

  // Oldest entry
  output logic                                head_valid,
  output logic [KEY_BITS-1:0]                 head_key,
  output logic [HASH_BITS-1:HASH_SET_LSB]     head_hash,
  output logic [HANDLE_BITS-1:0]              head_handle,
  output logic                                head_prefetch,
  output logic                                head_pipe
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SUM_BITS   = COUNT_BITS + 1;

  function automatic logic [INDEX_BITS-1:0] following(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [INDEX_BITS-1:0]               read_index;
  logic [INDEX_BITS-1:0]               write_index;
  logic [COUNT_BITS-1:0]               count;
  logic                                arrive_one;
  logic                                arrive_two;
  logic                                take;
  logic [INDEX_BITS-1:0]               second_index;
  logic [QUEUE_DEPTH-1:0]              entry_clocked;
  logic [INDEX_BITS-1:0]               write_index_next;
  logic [SUM_BITS-1:0]                 occupancy;

  logic [KEY_BITS-1:0]                 entry_key      [QUEUE_DEPTH];
  logic [HASH_BITS-1:HASH_SET_LSB]     entry_hash     [QUEUE_DEPTH];
  logic [HANDLE_BITS-1:0]              entry_handle   [QUEUE_DEPTH];
  logic                                entry_prefetch [QUEUE_DEPTH];
  logic                                entry_pipe     [QUEUE_DEPTH];

  // Writes
  // Every request in S0 takes an entry, pipe 0 first, even one that
  // bypasses into S1. A bypass needs an empty queue, so its entry is the
  // head and is popped in the same cycle. The data select then waits for
  // no S1 decision. The dispatcher holds one credit per entry, so two
  // requests sent together find two free entries.
  assign arrive_one   = mine0 || mine1;
  assign arrive_two   = mine0 && mine1;
  assign second_index = following(write_index);
  assign take         = take_head || take_bypass0 || take_bypass1;

  always_comb begin
    write_index_next = write_index;
    if (arrive_two) begin
      write_index_next = following(second_index);
    end else if (arrive_one) begin
      write_index_next = second_index;
    end
  end

  assign occupancy = SUM_BITS'(count) + SUM_BITS'(mine0) + SUM_BITS'(mine1) - SUM_BITS'(take);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index_next;
      count       <= COUNT_BITS'(occupancy);
      if (take) begin
        read_index <= following(read_index);
      end
    end
  end

  // Entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                              from_pipe0;
    logic                              entry_clk;
    logic [KEY_BITS-1:0]               key;
    logic [HASH_BITS-1:HASH_SET_LSB]   hash;
    logic [HANDLE_BITS-1:0]            handle;
    logic                              prefetch;
    logic                              pipe;

    assign from_pipe0       = mine0 && (write_index == e);
    assign entry_clocked[e] = (arrive_one && (write_index == e))
                            || (arrive_two && (second_index == e));

    fsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_clocked[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (from_pipe0) begin
        key      <= key0;
        hash     <= hash0;
        handle   <= handle0;
        prefetch <= prefetch0;
        pipe     <= 1'b0;
      end else begin
        key      <= key1;
        hash     <= hash1;
        handle   <= handle1;
        prefetch <= prefetch1;
        pipe     <= 1'b1;
      end
    end

    assign entry_key[e]      = key;
    assign entry_hash[e]     = hash;
    assign entry_handle[e]   = handle;
    assign entry_prefetch[e] = prefetch;
    assign entry_pipe[e]     = pipe;
  end

  // Head
  assign head_valid    = (count != '0);
  assign head_key      = entry_key[read_index];
  assign head_hash     = entry_hash[read_index];
  assign head_handle   = entry_handle[read_index];
  assign head_prefetch = entry_prefetch[read_index];
  assign head_pipe     = entry_pipe[read_index];

`ifndef SYNTHESIS
  // Gate-level runs start from random states, so the checks below wait for
  // the first reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Overflow check
  // The dispatcher holds one credit per entry, so a push beyond the free
  // entries means a lost lookup.
  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      overflow_check : assert (occupancy <= SUM_BITS'(QUEUE_DEPTH))
        else $error("request queue overflow");
    end
  end

  // Clocked entries
  // A clocked entry is overwritten, so it must not hold a queued request.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_clocked_check
    logic [SUM_BITS-1:0] distance;
    logic                occupied;

    assign distance = (SUM_BITS'(e + QUEUE_DEPTH) - SUM_BITS'(read_index)) % SUM_BITS'(QUEUE_DEPTH);
    assign occupied = (distance < SUM_BITS'(count));

    always @(posedge clk) begin
      if (reset_seen && !reset) begin
        clocked_check : assert (!entry_clocked[e] || !occupied)
          else $error("request queue entry %0d clocked while it holds a request", e);
      end
    end
  end
`endif

endmodule
