// ----------------------------------------------------------------------
// asap7_icg.v
// Simulation models of the ASAP7 integrated clock gates
// ----------------------------------------------------------------------

// The platform ships no Verilog for these cells, and Yosys leaves them out
// when it reads the Liberty, because their latch is a statetable. The
// latch is open while CLK is low, as in the Liberty.
`define ASAP7_ICG(name)                          \
module name (input CLK, input ENA, input SE,     \
             output GCLK);                       \
  reg enabled;                                   \
  always @(CLK or ENA or SE)                     \
    if (!CLK) enabled = ENA | SE;                \
  assign GCLK = CLK & enabled;                   \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)

`undef ASAP7_ICG
