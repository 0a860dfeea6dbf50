// ----------------------------------------------------------------------
// fsc_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------

module fsc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  // Kept, so that synthesis never merges two synchronizers of one reset
  (* keep *) logic first_stage_n;
  (* keep *) logic second_stage_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage_n  <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n  <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Test mode holds reset inactive so that capture and shift see no reset
  assign reset = !(second_stage_n || test_mode);

endmodule
