// ----------------------------------------------------------------------
// fsc_collect.sv
// Result collector with one arbiter per pipe
// ----------------------------------------------------------------------

module fsc_collect
  import fsc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Results from the slices
  input  logic [SLICES-1:0]                     rsp_valid,
  input  logic [SLICES-1:0]                     rsp_pipe,
  input  logic [SLICES-1:0][HANDLE_BITS-1:0]    rsp_handle,
  input  logic [SLICES-1:0][1:0]                rsp_status,
  input  logic [SLICES-1:0][QUEUE_BITS-1:0]     rsp_queue,
  output logic [SLICES-1:0]                     rsp_credit,

  // Result ports
  output logic                                  lk0_rsp_valid,
  output logic [HANDLE_BITS-1:0]                lk0_rsp_handle,
  output logic [1:0]                            lk0_rsp_status,
  output logic [QUEUE_BITS-1:0]                 lk0_rsp_queue,
  output logic                                  lk1_rsp_valid,
  output logic [HANDLE_BITS-1:0]                lk1_rsp_handle,
  output logic [1:0]                            lk1_rsp_status,
  output logic [QUEUE_BITS-1:0]                 lk1_rsp_queue
);

  localparam int RESULT_BITS = HANDLE_BITS + 2 + QUEUE_BITS;

  logic [SLICES-1:0][1:0]                  waiting;
  logic [SLICES-1:0][1:0][RESULT_BITS-1:0] head_result;
  logic [SLICES-1:0][1:0]                  take;
  logic [1:0][SLICES-1:0]                  bypass;
  logic [1:0]                              chosen_valid;
  logic [1:0][RESULT_BITS-1:0]             chosen;
  logic [1:0]                              out_valid_q;
  logic [1:0][RESULT_BITS-1:0]             out_result_q;

  // Buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    fsc_result_buffer u_buffer (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .in_valid    (rsp_valid[s]),
      .in_pipe     (rsp_pipe[s]),
      .in_result   ({rsp_handle[s], rsp_status[s], rsp_queue[s]}),
      .waiting     (waiting[s]),
      .head_result (head_result[s]),
      .take        (take[s]),
      .bypass      (bypass[0][s] || bypass[1][s]),
      .credit      (rsp_credit[s])
    );
  end

  // Queued results go round robin. A result goes straight to the output
  // register only while its pipe has nothing queued, so the late slice
  // outputs see a short fixed-priority chain.
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic [SLICES-1:0]                  queued;
    logic [SLICES-1:0]                  arriving;
    logic [SLICES-1:0]                  queued_grant;
    logic [SLICES-1:0]                  arriving_grant;
    logic [SLICES-1:0][RESULT_BITS-1:0] offered;
    logic [RESULT_BITS-1:0]             queued_result;
    logic [RESULT_BITS-1:0]             arriving_result;
    logic                               any_queued;
    logic                               found;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign queued[s]   = waiting[s][p];
      assign arriving[s] = rsp_valid[s] && rsp_pipe[s] == 1'(p);
      assign offered[s]  = head_result[s][p];
      assign take[s][p]  = queued_grant[s];
    end

    assign any_queued = |queued;

    fsc_round_robin #(
      .REQUESTERS (SLICES)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (queued),
      .advance (1'b1),
      .grant   (queued_grant)
    );

    always_comb begin
      found = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        arriving_grant[s] = arriving[s] && !found;
        found             = found || arriving[s];
      end
    end

    always_comb begin
      queued_result   = '0;
      arriving_result = '0;
      for (int s = 0; s < SLICES; s++) begin
        queued_result   = queued_result | ({RESULT_BITS{queued_grant[s]}} & offered[s]);
        arriving_result = arriving_result | ({RESULT_BITS{arriving_grant[s]}}
                                             & {rsp_handle[s], rsp_status[s], rsp_queue[s]});
      end
    end

    assign bypass[p]       = any_queued ? '0 : arriving_grant;
    assign chosen_valid[p] = any_queued || found;
    assign chosen[p]       = any_queued ? queued_result : arriving_result;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result_q <= chosen;
  end

  assign lk0_rsp_valid = out_valid_q[0];
  assign lk1_rsp_valid = out_valid_q[1];

  assign {lk0_rsp_handle, lk0_rsp_status, lk0_rsp_queue} = out_result_q[0];
  assign {lk1_rsp_handle, lk1_rsp_status, lk1_rsp_queue} = out_result_q[1];

endmodule
