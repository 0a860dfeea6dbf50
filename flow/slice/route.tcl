# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing of the slice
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

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The overflow that global routing leaves after 15 rounds goes on to the
# detailed router, which resolves small amounts. The congestion report
# shows where.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $stage_dir global
set corner_file [open $stage_dir/global.corners w]
foreach corner {ss ff} {
  foreach delay {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    puts $corner_file [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
  }
}
close $corner_file
puts [exec cat $stage_dir/global.corners]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc $stage_dir/route.drc -verbose 1

check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/$::env(DESIGN).odb
