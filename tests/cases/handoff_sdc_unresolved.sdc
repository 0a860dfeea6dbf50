# ----------------------------------------------------------------------
# handoff_sdc_unresolved.sdc
# Slice constraints still needing the project's Tcl
# ----------------------------------------------------------------------

# Read back, this must fail: the port budget counts from a procedure of
# the sign-off installation and the mode from the environment
create_clock -name core_clk -period 889 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 [get_ports {req0_*}]
set_input_delay {*}$outside -min 0   [get_ports {req0_*}]
