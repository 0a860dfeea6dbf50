# ----------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a database, without physical cells
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
