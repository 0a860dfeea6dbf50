# ----------------------------------------------------------------------
# reports.tcl
# Timing, area and cell reports of a stage
# ----------------------------------------------------------------------

# Cell counts by kind, with the SLVT share of all standard cells
proc cell_counts {} {
  set counts [dict create cells 0 flops 0 scan_flops 0 slvt 0 clock_gates 0 \
                buffers 0 taps 0 ties 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $master]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $master]} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      dict incr counts flops
    }
    if {[string match SDF* $master]} {
      dict incr counts scan_flops
    }
    if {[string match ICG* $master]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} $master]} {
      dict incr counts buffers
    }
    if {[string match TIE* $master]} {
      dict incr counts ties
    }
  }
  return $counts
}

# Slack summary, worst paths, limits and utilization into the stage folder
proc report_stage {dir name} {
  set counts [cell_counts]
  set cells [dict get $counts cells]
  set summary [open $dir/$name.summary w]
  puts $summary [format "%-22s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $summary [format "%-22s %10.1f ps" "total setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "%-22s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary [format "%-22s %10d" "setup endpoints < 0" [sta::endpoint_violation_count max]]
  dict for {kind count} $counts {
    puts $summary [format "%-22s %10d" $kind $count]
  }
  puts $summary [format "%-22s %10.1f %%" "SLVT share" [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0}]]
  close $summary
  puts [exec cat $dir/$name.summary]

  report_design_area > $dir/$name.area
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.limits.rpt
}
