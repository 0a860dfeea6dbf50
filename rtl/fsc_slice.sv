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

endmodule
