// ----------------------------------------------------------------------
// fsc_slice_passthrough.sv
// Registers carrying the neighbour's channels
// ----------------------------------------------------------------------

module fsc_slice_passthrough
  import fsc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // East neighbour's results and status, carried west
  input  logic                          rsp_valid_in,
  input  logic                          rsp_pipe_in,
  input  logic [HANDLE_BITS-1:0]        rsp_handle_in,
  input  logic [1:0]                    rsp_status_in,
  input  logic [QUEUE_BITS-1:0]         rsp_queue_in,
  input  logic                          req_credit_in,
  input  logic                          init_done_in,
  output logic                          rsp_valid,
  output logic                          rsp_pipe,
  output logic [HANDLE_BITS-1:0]        rsp_handle,
  output logic [1:0]                    rsp_status,
  output logic [QUEUE_BITS-1:0]         rsp_queue,
  output logic                          req_credit,
  output logic                          init_done,

  // East neighbour's result credit, carried east
  input  logic                          rsp_credit_in,
  output logic                          rsp_credit,

  // West neighbour's message credit, carried east
  input  logic                          fill_credit_in,
  output logic                          fill_credit,

  // West neighbour's fetch requests, carried east
  input  logic                          fetch_valid_in,
  input  logic [BUCKET_BITS-1:0]        fetch_bucket_in,
  input  logic [1:0]                    fetch_entry_in,
  output logic                          fetch_valid,
  output logic [BUCKET_BITS-1:0]        fetch_bucket,
  output logic [1:0]                    fetch_entry,

  // West neighbour's fetch credit, carried west
  input  logic                          fetch_credit_in,
  output logic                          fetch_credit
);

  // Valids, pulses and levels
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid    <= 1'b0;
      req_credit   <= 1'b0;
      init_done    <= 1'b0;
      rsp_credit   <= 1'b0;
      fill_credit  <= 1'b0;
      fetch_valid  <= 1'b0;
      fetch_credit <= 1'b0;
    end else begin
      rsp_valid    <= rsp_valid_in;
      req_credit   <= req_credit_in;
      init_done    <= init_done_in;
      rsp_credit   <= rsp_credit_in;
      fill_credit  <= fill_credit_in;
      fetch_valid  <= fetch_valid_in;
      fetch_credit <= fetch_credit_in;
    end
  end

  // Fields
  always_ff @(posedge clk) begin
    rsp_pipe     <= rsp_pipe_in;
    rsp_handle   <= rsp_handle_in;
    rsp_status   <= rsp_status_in;
    rsp_queue    <= rsp_queue_in;
    fetch_bucket <= fetch_bucket_in;
    fetch_entry  <= fetch_entry_in;
  end

endmodule
