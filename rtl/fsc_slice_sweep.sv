// ----------------------------------------------------------------------
// fsc_slice_sweep.sv
// Invalidation of all sets after reset
// ----------------------------------------------------------------------

module fsc_slice_sweep
  import fsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  output logic                       sweeping,
  output logic [$clog2(SETS)-1:0]    sweep_set,
  output logic                       init_done
);

  localparam int SET_BITS = $clog2(SETS);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      init_done <= (sweep_set == SET_BITS'(SETS - 1));
    end
  end

  assign sweeping = !init_done;

endmodule
