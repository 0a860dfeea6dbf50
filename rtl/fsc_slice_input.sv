// ----------------------------------------------------------------------
// fsc_slice_input.sv
// S0 request register of one pipe
// ----------------------------------------------------------------------

module fsc_slice_input
  import fsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [2:0]               slice_id,

  // Request bus
  input  logic                     req_valid,
  input  logic [KEY_BITS-1:0]      req_key,
  input  logic [HASH_BITS-1:0]     req_hash,
  input  logic [HANDLE_BITS-1:0]   req_handle,
  input  logic                     req_prefetch,

  // S0 register, also the repeat to the east
  output logic                     fwd_valid,
  output logic [KEY_BITS-1:0]      fwd_key,
  output logic [HASH_BITS-1:0]     fwd_hash,
  output logic [HANDLE_BITS-1:0]   fwd_handle,
  output logic                     fwd_prefetch,

  // Request for this slice
  output logic                     mine
);

  // S0 register
  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    fwd_key      <= req_key;
    fwd_hash     <= req_hash;
    fwd_handle   <= req_handle;
    fwd_prefetch <= req_prefetch;
  end

  // Slice select
  // The compare sits after the register to keep the 578 ps input budget free.
  assign mine = fwd_valid && (fwd_hash[HASH_SLICE_LSB +: 3] == slice_id);

endmodule
