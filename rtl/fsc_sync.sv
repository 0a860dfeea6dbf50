// ----------------------------------------------------------------------
// fsc_sync.sv
// Two-flop synchronizer for a level signal
// ----------------------------------------------------------------------

module fsc_sync (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= in;
      second_stage <= first_stage;
    end
  end

  assign out = second_stage;

endmodule
