# ----------------------------------------------------------------------
# handoff_sdc_changed.sdc
# Hold uncertainty changed after the written slice SDC
# ----------------------------------------------------------------------

# Read after the written func SDC, this must fail: it reads cleanly, but
# the hold slack no longer matches the session that wrote the file
set_clock_uncertainty -hold 25 [get_clocks core_clk]
