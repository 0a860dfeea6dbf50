# ----------------------------------------------------------------------
# port_buffers.tcl
# Port buffers moved beside their pins
# ----------------------------------------------------------------------

# Global placement leaves a port's buffer beside the register it serves,
# and the resizer never buffers a port net, so a long port net keeps its
# slew. Each buffer that buffer_ports inserted is moved beside its pin, or
# beside the macro that covers the pin, and the long wire becomes an
# internal net that repair_design buffers. Use: move_port_buffers HALO_UM
proc move_port_buffers {halo} {
  set block [ord::get_db_block]
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set halo_dbu [expr {round($halo * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                                [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
  }

  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
      continue
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x + $width > $left && $x < $right && $y + $height > $bottom && $y < $top} {
        if {$x - $left < $right - $x} {
          set x [expr {$left - $width}]
        } else {
          set x $right
        }
      }
    }
    $buffer setLocation $x $y
    incr moved
  }
  puts "$moved port buffers moved beside their pins"
}
