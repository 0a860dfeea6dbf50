# ----------------------------------------------------------------------
# flat_sta.tcl
# Flat timing of the top and its slices
# ----------------------------------------------------------------------

set start  [clock seconds]
set corner $::env(FLAT_CORNER)
set mode   $::env(FSC_MODE)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fsc_top

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Every copy of the slice takes the one SPEF of the slice
if {$::env(SLICE_SPEF) ne ""} {
  for {set slice 0} {$slice < 8} {incr slice} {
    read_spef -path u_slice_$slice $::env(SLICE_SPEF)
  }
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)

  # A SPEF read onto the wrong instance leaves its nets bare, which only
  # this report shows. Drivers without a load, such as the tree's dummy
  # loads, are let through. Nets that cross a slice's edge are reported
  # as partly annotated and are counted only.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  set section none
  set partial unread
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section bare
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$section ne "bare" || $name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
  if {$section eq "none" || $partial eq "unread"} {
    puts "FLAT_UNANNOTATED unread"
  } else {
    puts "FLAT_UNANNOTATED [llength $bare] [lrange $bare 0 4]"
    puts "FLAT_PARTIAL $partial"
  }
}
puts "FLAT_TIME read [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# With a built tree the top's SDC propagates the clocks and counts the
# port budgets from the mean arrival at the registers
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
source constraints/fsc_top.sdc

# The top's SDC derates only its own cells. The slices' SRAMs have a
# typical view only and take the slice's 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

if {$::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format end > $::env(FLAT_REPORT).hold
report_checks -path_delay max -digits 1 >> $::env(FLAT_REPORT).setup
report_checks -path_delay min -digits 1 >> $::env(FLAT_REPORT).hold

puts "FLAT_TIME timed [expr {[clock seconds] - $start}] s"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "FLAT %s %s setup %.1f hold %.1f setup_total %.1f hold_total %.1f" \
  $mode $corner $setup $hold $setup_total $hold_total]
