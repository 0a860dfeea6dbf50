# ----------------------------------------------------------------------
# rail_feed.tcl
# Feed of the rails under a strap pair that has no M2 to M5 via stacks
# ----------------------------------------------------------------------

# The strap pair by the west slices' pin faces loses its via stacks (see
# pdn.tcl), and the rails east of it were then fed only from the pair
# 10.8 um further west: run 81's static drop reached 2.78% on VDD and
# 2.89% on VSS at x = 28.3 um, where the rails end at the slices' halo.
#
# Under each strap of the pair this puts an M3 strap as wide as a stack's
# pad (0.09 um), joined to every rail of its net by an M2 to M3 via, and
# joined to the M5 strap by an M3 to M5 stack only at every eighth rail
# of the net (4.32 um). The M3 strap takes the M3 tracks under the strap
# that the stacks' pads took at every rail before, while the M4 pads,
# which stood on every rail in run 72 and crossed each horizontal M4 wire
# towards the pins, are eight times fewer.
#
# feed_rails NET X_MIN X_MAX STEP OFFSET
#   NET     VDD or VSS
#   X_MIN, X_MAX  the span in microns that holds the M5 strap's centre
#   STEP    rails between two stacks
#   OFFSET  index of the first rail with a stack
# Returns the number of rails joined.
proc feed_rails {net_name x_min x_max step offset} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
    set via($name) [$block findVia $name]
    if {$via($name) eq "NULL"} {
      error "rail feed: via $name is not in the block"
    }
  }
  set m3 [[ord::get_db_tech] findLayer M3]

  # The M5 strap and the M2 rails of the net
  set straps {}
  set rails  {}
  set swire  ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$layer eq "M5" && $cx > [ord::microns_to_dbu $x_min] && $cx < [ord::microns_to_dbu $x_max]} {
        lappend straps [list $cx [$box yMin] [$box yMax]]
        set swire $wire
      } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "rail feed: no $net_name M5 strap between $x_min and $x_max um"
  }
  set cx [lindex $straps 0 0]
  foreach strap $straps {
    if {[lindex $strap 0] != $cx} {
      error "rail feed: $net_name M5 straps at two x positions between $x_min and $x_max um"
    }
  }

  # Rails that cross the strap, in order of y
  set crossing {}
  foreach rail $rails {
    lassign $rail x0 x1 y
    if {$x0 > $cx - 60 || $x1 < $cx + 60} continue
    foreach strap $straps {
      lassign $strap sx y0 y1
      if {$y - 23 >= $y0 && $y + 23 <= $y1} {
        lappend crossing $y
        break
      }
    }
  }
  set crossing [lsort -integer -unique $crossing]
  if {[llength $crossing] < $step} {
    error "rail feed: only [llength $crossing] $net_name rails cross the strap at [ord::dbu_to_microns $cx] um"
  }

  # One M3 strap for each run of rails under one M5 strap
  foreach strap $straps {
    lassign $strap sx y0 y1
    set under {}
    foreach y $crossing {
      if {$y - 23 >= $y0 && $y + 23 <= $y1} {
        lappend under $y
      }
    }
    if {[llength $under] == 0} continue
    odb::dbSBox_create $swire $m3 [expr {$cx - 45}] [expr {[lindex $under 0] - 17}] \
      [expr {$cx + 45}] [expr {[lindex $under end] + 17}] STRIPE
  }

  set index 0
  foreach y $crossing {
    odb::dbSBox_create $swire $via(VIA23_1_3_36_36) $cx $y STRIPE
    if {$index % $step == $offset} {
      odb::dbSBox_create $swire $via(VIA34_1_2_58_52) $cx $y STRIPE
      odb::dbSBox_create $swire $via(VIA45_1_2_58_58) $cx $y STRIPE
    }
    incr index
  }
  return [llength $crossing]
}
