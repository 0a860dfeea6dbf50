// ----------------------------------------------------------------------
// fsc_request_stage.sv
// Request bus register between dispatch and slices
// ----------------------------------------------------------------------

module fsc_request_stage
  import fsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Picks of the dispatch windows
  input  logic                     pick0_valid,
  input  logic [KEY_BITS-1:0]      pick0_key,
  input  logic [HASH_BITS-1:0]     pick0_hash,
  input  logic [HANDLE_BITS-1:0]   pick0_handle,
  input  logic                     pick0_prefetch,
  input  logic                     pick1_valid,
  input  logic [KEY_BITS-1:0]      pick1_key,
  input  logic [HASH_BITS-1:0]     pick1_hash,
  input  logic [HANDLE_BITS-1:0]   pick1_handle,
  input  logic                     pick1_prefetch,

  // Request bus to the west slices
  output logic                     req0_valid,
  output logic [KEY_BITS-1:0]      req0_key,
  output logic [HASH_BITS-1:0]     req0_hash,
  output logic [HANDLE_BITS-1:0]   req0_handle,
  output logic                     req0_prefetch,
  output logic                     req1_valid,
  output logic [KEY_BITS-1:0]      req1_key,
  output logic [HASH_BITS-1:0]     req1_hash,
  output logic [HANDLE_BITS-1:0]   req1_handle,
  output logic                     req1_prefetch
);

  logic gated_clk0;
  logic gated_clk1;

  // Valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      req0_valid <= 1'b0;
      req1_valid <= 1'b0;
    end else begin
      req0_valid <= pick0_valid;
      req1_valid <= pick1_valid;
    end
  end

  // Fields load only with a pick, since the slices read them only with valid
  fsc_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (pick0_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk0)
  );

  fsc_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (pick1_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk1)
  );

  always_ff @(posedge gated_clk0) begin
    req0_key      <= pick0_key;
    req0_hash     <= pick0_hash;
    req0_handle   <= pick0_handle;
    req0_prefetch <= pick0_prefetch;
  end

  always_ff @(posedge gated_clk1) begin
    req1_key      <= pick1_key;
    req1_hash     <= pick1_hash;
    req1_handle   <= pick1_handle;
    req1_prefetch <= pick1_prefetch;
  end

endmodule
