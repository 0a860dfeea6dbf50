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
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set stage_dir $::env(STAGE_DIR)

proc write_corners {dir name} {
  set corner_file [open $dir/$name.corners w]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
      puts $corner_file [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
    }
  }
  close $corner_file
  puts [exec cat $dir/$name.corners]
}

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
write_corners $stage_dir global

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Slews first, with scan_en free so that the chain hops are covered
set route_slew_margin 10
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

# SLVT is allowed for setup only, as at the tree stage
set route_setup_margin 5
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin

# The hold margin is kept at 10 ps, as at the tree stage, because the
# SRAM inputs and port registers carry 5 ps of extra hold uncertainty
set route_hold_margin 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage $stage_dir repaired
write_corners $stage_dir repaired
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $stage_dir/repaired.clock.rpt
}
write_db $stage_dir/global.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc $stage_dir/route.drc -verbose 1

check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/$::env(DESIGN).odb
