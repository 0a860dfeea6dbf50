# ----------------------------------------------------------------------
# check_top_floorplan.tcl
# Placed top against its slice array and strips
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Limits
set channel_max     12.0
set west_strip_min  30.0
set east_strip_min  18.0
set track_grid      0.048
set row_grid        8.64
set top_signal      M7
set slvt_share_max  25.0

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Slice s stands in column s mod 2 (0 west) and row s / 2 (0 south)
set boxes {}
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice_$slice]
  if {$inst eq "NULL"} {
    fault "slice u_slice_$slice is missing"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $slice [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
  set before $faults

  if {[$inst getOrient] ne "R0"} {
    fault "u_slice_$slice is in [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "u_slice_$slice is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getOrigin] x y
  set x [microns $x]
  set y [microns $y]
  foreach {value grid axis} [list $x $track_grid x $y $row_grid y] {
    set steps [expr {$value / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
      fault [format "u_slice_%d origin %s = %.3f um is off its %.3f um grid" $slice $axis $value $grid]
    }
  }
  if {$faults == $before} {
    pass [format "u_slice_%d R0 at (%.3f, %.3f) um" $slice $x $y]
  }
}
if {[dict size $boxes] != 8} {
  puts "check_top_floorplan: $faults faults"
  exit 1
}

# Columns share x and rows share y, in order
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [dict get $boxes $slice] x0 y0
  set column_mate [expr {$slice % 2}]
  set row_mate [expr {$slice - $slice % 2}]
  if {abs($x0 - [lindex [dict get $boxes $column_mate] 0]) > 1e-6} {
    fault [format "u_slice_%d at x = %.3f um leaves column %d" $slice $x0 $column_mate]
  }
  if {abs($y0 - [lindex [dict get $boxes $row_mate] 1]) > 1e-6} {
    fault [format "u_slice_%d at y = %.3f um leaves row %d" $slice $y0 [expr {$slice / 2}]]
  }
}

# Every signal pin of a slice on a track of the top, across its layer's
# preferred direction. M6 takes wires on its tracks only, and pins off
# them were reached only through bent M6 and crowded V6 cuts (run 49).
proc track_positions {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [dict create]
  if {$grid ne "NULL"} {
    foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
      dict set positions $position 1
    }
  }
  return $positions
}

set tracks [dict create]
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice_$slice]
  if {$inst eq "NULL"} continue
  set off {}
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    set key "[$layer getName] $axis"
    if {![dict exists $tracks $key]} {
      dict set tracks $key [track_positions $layer $axis]
    }
    set box [$iterm getBBox]
    if {$axis eq "y"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    incr count
    if {![dict exists [dict get $tracks $key] $centre]} {
      lappend off [format "%s on %s at %s = %.3f um" [$mterm getName] [$layer getName] $axis [microns $centre]]
    }
  }
  if {[llength $off]} {
    fault "[llength $off] of $count pins of u_slice_$slice off the top's tracks: [lrange $off 0 2]"
  } else {
    pass "$count pins of u_slice_$slice on the top's tracks"
  }
}

# ----------------------------------------------------------------------
# Channels and strips
# ----------------------------------------------------------------------

for {set row 0} {$row < 4} {incr row} {
  set west [dict get $boxes [expr {2 * $row}]]
  set east [dict get $boxes [expr {2 * $row + 1}]]
  set gap [expr {[lindex $east 0] - [lindex $west 2]}]
  if {$gap <= 0 || $gap > $channel_max + 1e-6} {
    fault [format "column channel in row %d is %.3f um, not within 0 to %.1f um" $row $gap $channel_max]
  } else {
    pass [format "column channel in row %d %.3f um" $row $gap]
  }
}

for {set slice 0} {$slice < 6} {incr slice} {
  set gap [expr {[lindex [dict get $boxes [expr {$slice + 2}]] 1] - [lindex [dict get $boxes $slice] 3]}]
  if {$gap <= 0 || $gap > $channel_max + 1e-6} {
    fault [format "row channel above u_slice_%d is %.3f um, not within 0 to %.1f um" $slice $gap $channel_max]
  } else {
    pass [format "row channel above u_slice_%d %.3f um" $slice $gap]
  }
}

set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set west_edge [tcl::mathfunc::min {*}[lmap slice {0 2 4 6} {lindex [dict get $boxes $slice] 0}]]
set east_edge [tcl::mathfunc::max {*}[lmap slice {1 3 5 7} {lindex [dict get $boxes $slice] 2}]]
set strips [list \
  west [expr {$west_edge - $die_x0}] $west_strip_min \
  east [expr {$die_x1 - $east_edge}] $east_strip_min]
foreach {name width minimum} $strips {
  if {$width < $minimum - 1e-6} {
    fault [format "%s strip is %.3f um, under %.1f um" $name $width $minimum]
  } else {
    pass [format "%s strip %.3f um" $name $width]
  }
}
set north [expr {$die_y1 - [lindex [dict get $boxes 6] 3]}]
if {$north < 0} {
  fault [format "top row runs %.3f um past the die" [expr {-$north}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Lookup pins on the west edge, host pins on the east edge, and all
# others on the south edge
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set misplaced {}
set high {}
set counts [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^lk[01]_} $name]} {
    set side west
  } elseif {[regexp {^host_} $name]} {
    set side east
  } else {
    set side south
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$on_edge} {
        lappend misplaced "$name (not on the $side edge)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  dict incr counts $side
}
if {[llength $misplaced]} {
  fault "[llength $misplaced] pins off their edge: [lrange $misplaced 0 4]"
} else {
  pass "pins on their edges: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Slice pins must be reachable below the top's highest signal layer
set slice_master [[$block findInst u_slice_0] getMaster]
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "fsc_slice/[$mterm getName] on [$layer getName]"
      }
    }
  }
}

# Signal wiring, where there is any yet, and the range given to the router
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      continue
    }
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high "[$net getName] wired on [$layer getName]"
      break
    }
  }
}
set max_level [$block getMaxRoutingLayer]
set min_level [$block getMinRoutingLayer]
set before $faults
if {$max_level < 1 || $max_level > $top_level || $min_level < 1} {
  fault "routing layers set to levels $min_level to $max_level, not within M1 to $top_signal"
}
if {[llength $high]} {
  fault "[llength $high] signal shapes above $top_signal: [lrange $high 0 4]"
}
if {$faults == $before} {
  pass "signals on M$min_level to M$max_level, within M1 to $top_signal"
}

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$share > $slvt_share_max} {
  fault [format "SLVT share %.1f %% of %d cells, over %.0f %%" $share $cells $slvt_share_max]
} else {
  pass [format "SLVT share %.1f %% (%d of %d cells)" $share $slvt $cells]
}

if {$faults} {
  puts "check_top_floorplan: $faults faults"
  exit 1
}
puts "check_top_floorplan: clean"
