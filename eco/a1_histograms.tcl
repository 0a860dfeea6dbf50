# ----------------------------------------------------------------------
# a1_histograms.tcl
# Hold and transition histograms under the A1 limits
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/slice/tree_procs.tcl

set mode    $::env(A1_MODE)
set out_dir $::env(OUT_DIR)
set prefix  $out_dir/$mode
file mkdir $out_dir

# Corners, with the slice views at the top
if {[info exists ::env(SLICE_LIB)]} {
  source flow/top/corners.tcl
} else {
  define_corners ss ff
  foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FF_LIBS) {
    read_liberty -corner ff $lib
  }
}

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(FSC_MODE) $mode
read_constraints $::env(SDC)
read_constraints $::env(A1_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SLICE_INSERTION)]} {
  apply_slice_insertion $::env(SLICE_INSERTION)
}

source $::env(RC_SETTINGS)
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

# Fillers are left out, because the ECO takes them out and puts them
# back. The limit is taken of the standard cells, taps and macros aside.
set instances 0
set standard_cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  incr instances
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
    incr standard_cells
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    incr flops
  }
}
set count_file [open $prefix.instances w]
puts $count_file [format "%-30s %8d" "instances without fillers" $instances]
puts $count_file [format "%-30s %8d" "standard cells" $standard_cells]
puts $count_file [format "%-30s %8d" "flops" $flops]
puts $count_file [format "%-30s %8d" "3 percent" [expr {int(0.03 * $standard_cells)}]]
close $count_file
puts [exec cat $prefix.instances]

# ----------------------------------------------------------------------
# Hold endpoints by slack
# ----------------------------------------------------------------------

# Slack is taken with A1's 10 ps of hold uncertainty, so the column below
# 0 ps is what the ECO must repair. The endpoints below 0 ps at either
# corner are listed, so that the modes can be merged.
set slack_bounds {0 5 10 20 50}
set slack_file [open $prefix.hold.rpt w]
set list_file  [open $prefix.hold_endpoints w]
puts $slack_file [format "%-12s %8s %s" check endpoints [join [lmap bound $slack_bounds {format "%7s" "<$bound"}] ""]]
foreach corner {ss ff} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [lindex $slack_bounds end]]
  set counts [lmap bound $slack_bounds {expr 0}]
  set worst 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set index 0
    foreach bound $slack_bounds {
      if {$slack < $bound} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
    if {$slack < 0} {
      puts $list_file "[get_full_name [get_property $path endpoint]] $corner [format %.1f $slack]"
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts $slack_file [format "%-12s %8d %s   worst %.1f ps" "hold $corner" [llength $paths] \
    [join [lmap count $counts {format "%7d" $count}] ""] $worst]
}
close $list_file
close $slack_file
puts [exec cat $prefix.hold.rpt]

# ----------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------

# Nets by the worst transition at a cell input, over both corners
report_transition_histogram $prefix.transition.rpt

# Output ports, whose nets end at no cell input, by their own transition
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
set port_file [open $prefix.port_transition.rpt w]
puts $port_file [format "%-30s %8d" "output ports" [llength [all_outputs]]]
foreach bound $port_bounds count $port_counts {
  puts $port_file [format "%-30s %8d" "ports above $bound ps" $count]
}
puts $port_file [format "%-30s %8.1f ps at %s" "worst transition" $port_worst $port_worst_name]
close $port_file
puts [exec cat $prefix.port_transition.rpt]
