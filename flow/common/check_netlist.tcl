# ----------------------------------------------------------------------
# check_netlist.tcl
# Synthesized netlist against its constraints
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/read_libs.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

read_constraints $::env(SDC)
check_constraints
puts "check_netlist: $::env(DESIGN) constrained"
