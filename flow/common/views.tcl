# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing model of a routed level
# ----------------------------------------------------------------------

source flow/common/checks.tcl

set design  $::env(DESIGN)
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

read_db $::env(FINAL_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# write_timing_model counts the driving cell of the clock port into every
# arc, so the SDC is read with set_driving_cell turned into a no-op
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(SDC) {
  read_constraints $sdc
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $::env(FINAL_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The top's register tree aims at the mean register arrival
source flow/common/latency.tcl
report_register_latency $out_dir/${design}_$corner.latency

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
