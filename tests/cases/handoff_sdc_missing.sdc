# ----------------------------------------------------------------------
# handoff_sdc_missing.sdc
# Slice constraints naming a port that does not exist
# ----------------------------------------------------------------------

# Read back, this must fail: lookup ports belong to the top, not the slice
create_clock -name core_clk -period 889 [get_ports clk]
set_input_delay 578 -max -clock core_clk [get_ports {lk0_req_valid}]
