// ----------------------------------------------------------------------
// check_four_state_bad.sv
// Fill ready forced unknown, which the X check must reject
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module check_four_state_bad;

  // Well after the sweep, so only the check after reset can see it
  initial begin
    #200000;
    force check_four_state_tb.host_fill_ready = 1'bx;
  end

endmodule
