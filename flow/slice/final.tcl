# ----------------------------------------------------------------------
# final.tcl
# Filler, final reports and netlist of the slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/slice/settings.tcl
source flow/slice/tree_procs.tcl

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

# The ASAP7 fillers carry only the rails, so they go in after routing. The
# placer wants fillers of each threshold type that the rows hold.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
report_clock_spread $stage_dir/final.spread.rpt
report_hold_share $stage_dir/final.hold_share.rpt
report_transition_histogram $stage_dir/final.transition.rpt


# ----------------------------------------------------------------------
# Histograms for the A1 ECO
# ----------------------------------------------------------------------

# Endpoints by slack, one corner and check at a time. Each line counts the
# endpoints below its bound, so the hold line at 5 ps at FF is the number
# that A1's extra hold uncertainty fails again.
set slack_bounds {0 5 10 20 50 100}
set slack_file [open $stage_dir/final.slack.rpt w]
puts $slack_file [format "%-12s %8s %s" check endpoints [join [lmap bound $slack_bounds {format "%7s" "<$bound"}] ""]]
foreach {corner delay check} {ss max setup ff max setup ss min hold ff min hold} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [lindex $slack_bounds end]]
  set counts [lmap bound $slack_bounds {expr 0}]
  foreach path $paths {
    set slack [get_property $path slack]
    set index 0
    foreach bound $slack_bounds {
      if {$slack < $bound} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
  }
  puts $slack_file [format "%-12s %8d %s" "$check $corner" [llength $paths] \
    [join [lmap count $counts {format "%7d" $count}] ""]]
}
close $slack_file
puts [exec cat $stage_dir/final.slack.rpt]

# The net histogram above counts cell inputs only, so the output ports,
# whose nets cross the slice, are counted here
set port_bounds {150 170 180 250}
set port_counts [lmap bound $port_bounds {expr 0}]
set port_worst 0.0
set port_worst_name ""
foreach port [all_outputs] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  set index 0
  foreach bound $port_bounds {
    if {$slew > $bound} {
      lset port_counts $index [expr {[lindex $port_counts $index] + 1}]
    }
    incr index
  }
  if {$slew > $port_worst} {
    set port_worst $slew
    set port_worst_name [get_full_name $port]
  }
}
set port_file [open $stage_dir/final.port_transition.rpt w]
puts $port_file [format "%-30s %8d" "output ports" [llength [all_outputs]]]
foreach bound $port_bounds count $port_counts {
  puts $port_file [format "%-30s %8d" "ports above $bound ps" $count]
}
puts $port_file [format "%-30s %8.1f ps at %s" "worst transition" $port_worst $port_worst_name]
close $port_file
puts [exec cat $stage_dir/final.port_transition.rpt]
