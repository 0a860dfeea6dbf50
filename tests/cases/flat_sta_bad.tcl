# ----------------------------------------------------------------------
# flat_sta_bad.tcl
# Core clock uncertainty that flat timing must reject
# ----------------------------------------------------------------------

# Half the core period of setup uncertainty, which no register path meets
set_clock_uncertainty -setup 445 [get_clocks core_clk]
