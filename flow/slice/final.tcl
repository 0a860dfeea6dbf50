# ----------------------------------------------------------------------
# final.tcl
# Filler, final reports and netlist of the slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/slice/settings.tcl

# Corners
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)

# ----------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------

# The ASAP7 fillers carry only the rails, so they go in after routing
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage_dir/$design.v

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

# One extraction serves both corners, because the kit has one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/$design.spef
}
report_stage $stage_dir final
set corner_file [open $stage_dir/final.corners w]
foreach corner {ss ff} {
  foreach delay {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    puts $corner_file [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
  }
}
close $corner_file
puts [exec cat $stage_dir/final.corners]
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $stage_dir/final.clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $stage_dir/final.clock.rpt
}
report_checks -path_delay min -format full_clock_expanded -digits 1 > $stage_dir/final.hold_clock.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $stage_dir/final.setup_clock.rpt
