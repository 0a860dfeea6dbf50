# ----------------------------------------------------------------------
# latency.tcl
# Mean clock arrival at a block's registers
# ----------------------------------------------------------------------

# Clock arrival at every register of the block, written to a file of one
# line. The top's register tree aims at the mean.
proc report_register_latency {file_name} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "report_register_latency: no register has a clock arrival"
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set latency [open $file_name w]
  puts $latency [format "registers %d  min %.1f  mean %.1f  max %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  close $latency
  puts [exec cat $file_name]
}
