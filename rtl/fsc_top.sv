// ----------------------------------------------------------------------
// fsc_top.sv
// Flow-steering rule cache, eight slices and top logic
// ----------------------------------------------------------------------

module fsc_top
  import fsc_pkg::*;
(
  // Clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // Lookup pipe 0
  input  logic                       lk0_req_valid,
  output logic                       lk0_req_ready,
  input  logic [KEY_BITS-1:0]        lk0_req_key,
  input  logic [HASH_BITS-1:0]       lk0_req_hash,
  input  logic [HANDLE_BITS-1:0]     lk0_req_handle,
  input  logic                       lk0_req_prefetch,
  output logic                       lk0_rsp_valid,
  output logic [HANDLE_BITS-1:0]     lk0_rsp_handle,
  output logic [1:0]                 lk0_rsp_status,
  output logic [QUEUE_BITS-1:0]      lk0_rsp_queue,

  // Lookup pipe 1
  input  logic                       lk1_req_valid,
  output logic                       lk1_req_ready,
  input  logic [KEY_BITS-1:0]        lk1_req_key,
  input  logic [HASH_BITS-1:0]       lk1_req_hash,
  input  logic [HANDLE_BITS-1:0]     lk1_req_handle,
  input  logic                       lk1_req_prefetch,
  output logic                       lk1_rsp_valid,
  output logic [HANDLE_BITS-1:0]     lk1_rsp_handle,
  output logic [1:0]                 lk1_rsp_status,
  output logic [QUEUE_BITS-1:0]      lk1_rsp_queue,

  // Host fetch requests
  output logic                       host_fetch_valid,
  input  logic                       host_fetch_ready,
  output logic [FETCH_BITS-1:0]      host_fetch_data,

  // Fill and update stream
  input  logic                       host_fill_valid,
  output logic                       host_fill_ready,
  input  logic [BEAT_BITS-1:0]       host_fill_data,
  input  logic                       host_fill_last,

  // APB3
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // Test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
