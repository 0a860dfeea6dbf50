# ----------------------------------------------------------------------
# fsc_slice_a1.sdc
# A1 hold uncertainty and transition over the slice SDC
# ----------------------------------------------------------------------

# Read after fsc_slice.sdc, in func, capture and shift alike. Times in ps.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------

set_max_transition 180 [current_design]
