// ----------------------------------------------------------------------
// fsc_round_robin.sv
// Round-robin arbiter with a registered priority mask
// ----------------------------------------------------------------------

module fsc_round_robin #(
  parameter int REQUESTERS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] upper_q;
  logic [REQUESTERS-1:0] upper_request;
  logic [REQUESTERS-1:0] upper_grant;
  logic [REQUESTERS-1:0] lower_grant;
  logic [REQUESTERS-1:0] upper_next;
  logic                  upper_found;
  logic                  lower_found;
  logic                  below;

  // First requester above the last grant, else the first one
  assign upper_request = request & upper_q;

  always_comb begin
    upper_found = 1'b0;
    lower_found = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      upper_grant[i] = upper_request[i] && !upper_found;
      lower_grant[i] = request[i] && !lower_found;
      upper_found    = upper_found || upper_request[i];
      lower_found    = lower_found || request[i];
    end
  end

  assign grant = upper_found ? upper_grant : lower_grant;

  // Priority mask update
  always_comb begin
    below = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      upper_next[i] = below;
      below         = below || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_q <= '0;
    end else if (advance && lower_found) begin
      upper_q <= upper_next;
    end
  end

endmodule
