# ----------------------------------------------------------------------
# ir_drop_bad.tcl
# Thinned slice grid that ir_drop must reject
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Three of every four M5 strap columns removed from each rail, with the
# via stacks that land on them. Columns are counted separately for each
# strap width, because the tag SRAMs' own straps are wider than the core
# straps and lie between them. The columns left still cross every SRAM,
# so the grid stays connected and only its drop grows.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict set columns [list [$box xMin] [$box xMax]] 1
      }
    }
  }

  set removed {}
  set kept 0
  foreach width [lsort -unique [lmap column [dict keys $columns] {expr {[lindex $column 1] - [lindex $column 0]}}]] {
    set index 0
    foreach column [lsort -integer -index 0 [dict keys $columns]] {
      if {[lindex $column 1] - [lindex $column 0] != $width} {
        continue
      }
      if {$index % 4 != 0} {
        lappend removed $column
      } else {
        incr kept
      }
      incr index
    }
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
      foreach column $removed {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
          lappend doomed $box
          break
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  puts "case: $net_name keeps $kept of [dict size $columns] M5 strap columns, [llength $doomed] shapes removed"
}
