# ----------------------------------------------------------------------
# legal_procs.tcl
# Moving repair cells off the slices and out of the column channel
# ----------------------------------------------------------------------

# Sourced at global scope by the tree and global route stages, which set
# ::block.

# Spread in x and y of the other pins on a cell's nets, in dbu
proc net_spread {inst} {
  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set other_box [$other getBBox]
        lappend pin_x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
        lappend pin_y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
      }
    }
    foreach port [$net getBTerms] {
      set port_box [$port getBBox]
      lappend pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      lappend pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    }
  }
  if {![llength $pin_x]} {
    return {0 0}
  }
  return [list [expr {[tcl::mathfunc::max {*}$pin_x] - [tcl::mathfunc::min {*}$pin_x]}] \
               [expr {[tcl::mathfunc::max {*}$pin_y] - [tcl::mathfunc::min {*}$pin_y]}]]
}

# Repair buffers of long nets land on the straight line between their
# pins, which often lies over a slice, and the legalizer then puts them
# on the slice's nearest side. A net between two such buffers on either
# side of a slice has no free layer across it (M1 to M6 are blocked and
# M8 carries the grid), and the global router left 88 of them lying over
# the slices, 5,163 of the overflow. Every cell over a slice is therefore
# moved out across the edge that its net runs along: above or below the
# slice when its pins spread more in x, beside it otherwise.
proc clear_slices {} {
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set gap 1080
  set moved 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach slice $slices {
      if {$x <= [$slice xMin] || $x >= [$slice xMax] || $y <= [$slice yMin] || $y >= [$slice yMax]} {
        continue
      }
      lassign [net_spread $inst] span_x span_y
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$span_x > $span_y} {
        set new_x [$box xMin]
        if {$y - [$slice yMin] < [$slice yMax] - $y} {
          set new_y [expr {[$slice yMin] - $gap - $height}]
        } else {
          set new_y [expr {[$slice yMax] + $gap}]
        }
      } else {
        set new_y [$box yMin]
        if {$x - [$slice xMin] < [$slice xMax] - $x} {
          set new_x [expr {[$slice xMin] - $gap - $width}]
        } else {
          set new_x [expr {[$slice xMax] + $gap}]
        }
      }
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "clear_slices: $moved cells moved off the slices"
}

# Whether any net of a cell spreads more in x than in y
proc runs_along_x {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span_x > $span_y} {
      return 1
    }
  }
  return 0
}

# The column channel has no horizontal exit beside a slice row, so a gate
# or buffer in it with a net that runs along x is moved above or below the
# row. Left there, six such nets ran from the channel across slice 1 to
# the east strip and overflowed by 1,005 (run 53). Registers keep their
# place under their column roots, and gates whose nets run along the
# channel stay, since moving the reset tree's buffers out of it to the
# strips cost 600 ps of setup (run 54).
proc clear_column {} {
  set west [[$::block findInst u_slice_0] getBBox]
  set east [[$::block findInst u_slice_1] getBBox]
  set rows {}
  for {set row 0} {$row < 4} {incr row} {
    set box [[$::block findInst u_slice_[expr {2 * $row}]] getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set gap 1080
  set moved 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$west xMax] || $x >= [$east xMin]} {
      continue
    }
    foreach row $rows {
      lassign $row row_y0 row_y1
      if {$y <= $row_y0 || $y >= $row_y1} {
        continue
      }
      if {![runs_along_x $inst]} {
        break
      }
      if {$y - $row_y0 < $row_y1 - $y} {
        set new_y [expr {$row_y0 - $gap - ([$box yMax] - [$box yMin])}]
      } else {
        set new_y [expr {$row_y1 + $gap}]
      }
      $inst setLocation [$box xMin] $new_y
      incr moved
      break
    }
  }
  puts "clear_column: $moved cells moved out of the column channel"
}

# ----------------------------------------------------------------------
# Full bins for the ECOs' legalisation
# ----------------------------------------------------------------------

# An ECO legalises its new and resized cells among cells that stay where
# they are. A net split lands halfway between its pins, which on the top
# is often in the west strip's fullest box (x = 21.6 to 25.9 um, y = 237
# to 251 um, 95 to 97% of its area in cells on run 88): the A1 ECO of run
# 90 put nine split buffers there, and all of the 25 markers that its
# detailed route kept after twenty passes lay in that box; the route-fix
# stage then took one of its nets on a 162 fF detour. Two sites of padding
# on each new cell did not keep them out (run 95: twelve there). Every bin
# of bin_um whose free area the standing cells fill beyond the limit
# therefore gets a placement blockage while the ECO legalises, so that new
# cells go to the nearest bin with room. Returns the blockages.
proc block_full_bins {limit {bin_um 4.32}} {
  set block [ord::get_db_block]
  set bin   [expr {round($bin_um * [$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  array set used {}
  array set macro {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $bin}]} {$gx <= [$box xMax] / $bin} {incr gx} {
      for {set gy [expr {[$box yMin] / $bin}]} {$gy <= [$box yMax] / $bin} {incr gy} {
        set dx [expr {min([$box xMax], ($gx + 1) * $bin) - max([$box xMin], $gx * $bin)}]
        set dy [expr {min([$box yMax], ($gy + 1) * $bin) - max([$box yMin], $gy * $bin)}]
        if {$dx <= 0 || $dy <= 0} {
          continue
        }
        set area [expr {double($dx) * $dy}]
        if {[$master isBlock]} {
          set macro($gx,$gy) [expr {[info exists macro($gx,$gy)] ? $macro($gx,$gy) + $area : $area}]
        } else {
          set used($gx,$gy) [expr {[info exists used($gx,$gy)] ? $used($gx,$gy) + $area : $area}]
        }
      }
    }
  }
  set blockages {}
  foreach key [array names used] {
    set free [expr {double($bin) * $bin - ([info exists macro($key)] ? $macro($key) : 0.0)}]
    if {$free < 0.25 * $bin * $bin || $used($key) / $free <= $limit} {
      continue
    }
    lassign [split $key ,] gx gy
    lappend blockages [odb::dbBlockage_create $block [expr {$gx * $bin}] [expr {$gy * $bin}] \
                         [expr {min(($gx + 1) * $bin, [$die xMax])}] [expr {min(($gy + 1) * $bin, [$die yMax])}]]
  }
  puts "block_full_bins: [llength $blockages] bins of $bin_um um over [expr {round($limit * 100)}]% blocked"
  return $blockages
}

proc clear_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
