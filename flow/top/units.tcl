# ----------------------------------------------------------------------
# units.tcl
# Placement guidance for the top's units
# ----------------------------------------------------------------------

# Only registers keep their RTL names after flattening. Each unit's
# registers are seeded into their place in the strips before the timing
# driven placement, which then starts from there. Fences were tried, but
# the global placer diverges on regions (GPL-0305) and legalization
# cannot clear the unnamed logic out of them.

proc unit_registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend found $inst
        incr matched
      }
    }
    if {!$matched} {
      stop_flow "no register matches $pattern"
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Registers go to their nearest box and are spread over it in the order
# that the global placer gave them, so legalization moves them little
proc move_into {insts boxes} {
  set members [lrepeat [llength $boxes] {}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 0
    set index 0
    foreach box $boxes {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [concat [lindex $members $best] [list $inst]]
  }
  foreach box $boxes group $members {
    if {![llength $group]} continue
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set xs [lmap inst $group {lindex [$inst getLocation] 0}]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set min_x [tcl::mathfunc::min {*}$xs]
    set min_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $min_x, 1)}]
    set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $min_y, 1)}]
    set room_x [expr {$x1 - $x0 - [ord::microns_to_dbu 2.0]}]
    set room_y [expr {$y1 - $y0 - [ord::microns_to_dbu 1.0]}]
    foreach inst $group x $xs y $ys {
      $inst setLocation [expr {$x0 + round(double($x - $min_x) / $span_x * $room_x)}] \
        [expr {$y0 + round(double($y - $min_y) / $span_y * $room_y)}]
    }
  }
}

proc seed {name insts boxes strip} {
  move_into $insts $boxes
  set ::unit_boxes($name) [list $insts $strip]
  puts [format "unit %-8s %5d registers %7.1f um2 seeded in %s" $name [llength $insts] \
    [cell_area $insts] $boxes]
}

# Share of each unit's registers in its strip and their span in y, after
# placement, with the first registers found outside
proc report_units {} {
  foreach name [lsort [array names ::unit_boxes]] {
    lassign $::unit_boxes($name) insts strip
    lassign [lmap value $strip {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set outside {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend outside [format "%s (%.1f, %.1f)" [$inst getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      lappend ys [ord::dbu_to_microns $y]
    }
    set share [expr {100.0 - 100.0 * [llength $outside] / [llength $insts]}]
    puts [format "unit %-8s %5d registers, %5.1f %% in the strip, y %.1f to %.1f um" $name \
      [llength $insts] $share [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    foreach entry [lrange $outside 0 4] {
      puts "  outside: $entry"
    }
  }
}

# Strip edges from the placed slices
proc slice_box {slice} {
  set box [[[ord::get_db_block] findInst u_slice_$slice] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set die          [[ord::get_db_block] getDieArea]
set die_width    [ord::dbu_to_microns [$die xMax]]
set die_height   [ord::dbu_to_microns [$die yMax]]
set south_y      [lindex [slice_box 0] 1]
set north_y      [lindex [slice_box 6] 3]
set middle_y     [expr {$die_height / 2}]
set west_x1      [expr {[lindex [slice_box 0] 0] - 1.08}]
set east_x0      [expr {[lindex [slice_box 1] 2] + 1.08}]

set west_strip   [list 0 0 $west_x1 $die_height]
set east_strip   [list $east_x0 0 $die_width $die_height]
set south_strip  [list 0 0 $die_width $south_y]

set seed_width   15.0
set seed_density 0.6

# ----------------------------------------------------------------------
# West strip
# ----------------------------------------------------------------------

# Dispatch windows and credit counters at the lookup pins, as tall as
# their registers need at the seed density
set dispatch [unit_registers {u_dispatch.*}]
set half_height [expr {[cell_area $dispatch] / $seed_width / $seed_density / 2}]
set window_y0 [expr {$middle_y - $half_height}]
set window_y1 [expr {$middle_y + $half_height}]
seed dispatch $dispatch [list [list 0 $window_y0 $seed_width $window_y1]] $west_strip

# Result buffers above and below the windows
seed collect [unit_registers {u_collect.*}] [list \
  [list 0 $south_y $seed_width $window_y0] \
  [list 0 $window_y1 $seed_width $north_y]] $west_strip

# ----------------------------------------------------------------------
# East and south strips
# ----------------------------------------------------------------------

seed host [unit_registers {u_fetch.* u_distribute.*}] [list \
  [list [expr {$die_width - $seed_width}] $south_y $die_width $north_y]] $east_strip

seed south [unit_registers {u_apb_bridge.* u_registers.*}] [list \
  [list 0 0 $die_width [expr {$south_y - 0.54}]]] $south_strip
