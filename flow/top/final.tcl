# ----------------------------------------------------------------------
# final.tcl
# Filler, parasitics and final reports of the top
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/clocks.tcl
source flow/top/corners.tcl

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
apply_slice_insertion $::env(SLICE_INSERTION)

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M2-M7

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN)

# ----------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------

# The rows hold SLVT cells too, and the placer wants fillers of each kind
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage_dir/$design.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one extraction rule set, so both corners' SPEF come from
# one extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $stage_dir/${design}_$corner.spef
  read_spef -corner $corner $stage_dir/${design}_$corner.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_stage $stage_dir final
write_corners $stage_dir final
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $stage_dir/final.clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $stage_dir/final.clock.rpt
}
report_clock_arrival $stage_dir/final.arrival \
  [dict create ss [lindex $::env(SLICE_LATENCY) 0] ff [lindex $::env(SLICE_LATENCY) 1]]

# Transition at every signal load at SS, against the flow's 170 ps and
# the SDC's 250 ps
set bins {50 100 150 170 200 250}
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    set index 0
    while {$index < [llength $bins] && $slew > [lindex $bins $index]} {
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
}
set histogram [open $stage_dir/final.transition w]
set low 0
foreach high [concat $bins inf] count $counts {
  puts $histogram [format "%5s to %-5s ps %8d" $low $high $count]
  set low $high
}
puts $histogram [format "worst %.1f ps" $worst]
close $histogram
puts [exec cat $stage_dir/final.transition]
