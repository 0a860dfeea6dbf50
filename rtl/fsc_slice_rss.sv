// ----------------------------------------------------------------------
// fsc_slice_rss.sv
// RSS indirection entries of the slice
// ----------------------------------------------------------------------

module fsc_slice_rss
  import fsc_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Write from an internal RSS message
  input  logic                              write,
  input  logic [$clog2(RSS_ENTRIES)-1:0]    write_index,
  input  logic [QUEUE_BITS-1:0]             write_queue,

  // Read for NO_RULE results
  input  logic [$clog2(RSS_ENTRIES)-1:0]    read_index,
  output logic [QUEUE_BITS-1:0]             read_queue
);

  logic [QUEUE_BITS-1:0] entry_queue [RSS_ENTRIES];

  // Entries
  // Reset opens every gate, because the entries reset to queue 0.
  for (genvar e = 0; e < RSS_ENTRIES; e++) begin : g_entry
    logic                    entry_enable;
    logic                    entry_clk;
    logic [QUEUE_BITS-1:0]   queue;

    assign entry_enable = reset || (write && (write_index == e));

    fsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        queue <= '0;
      end else begin
        queue <= write_queue;
      end
    end

    assign entry_queue[e] = queue;
  end

  assign read_queue = entry_queue[read_index];

endmodule
