# ----------------------------------------------------------------------
# ir_drop_bad.tcl
# Thinned slice grid that ir_drop must reject
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Three of every four M5 straps removed from each rail, with the via
# stacks that land on them. The straps left still cross every SRAM, so
# the grid stays connected and only its drop grows.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box xMax] $box]
      }
    }
  }

  set removed {}
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    if {$index % 4 != 0} {
      lappend removed $strap
    }
    incr index
  }

  set doomed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < 2 || $level > 5 || ![$box isVia] && $level == 2} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach strap $removed {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
          lappend doomed $box
          break
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  puts "case: $net_name keeps [expr {[llength $straps] - [llength $removed]}] of [llength $straps] M5 straps,\
    [llength $doomed] shapes removed"
}
