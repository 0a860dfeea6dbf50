# ----------------------------------------------------------------------
# congestion.tcl
# Global route overflow and strip demand on the top
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)

set block [ord::get_db_block]

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set slices {}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend slices [box_of u_slice_$slice]
}
lassign [lindex $slices 0] west_x0 south_y west_x1
lassign [lindex $slices 1] east_x0 - east_x1
set north_y [lindex [lindex $slices 6] 3]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc place_of {x y} {
  global slices west_x0 west_x1 east_x0 east_x1 south_y north_y
  foreach box $slices {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over the slices"
    }
  }
  if {$y < $south_y}  { return "south strip" }
  if {$y > $north_y}  { return "north margin" }
  if {$x < $west_x0}  { return "west strip" }
  if {$x > $east_x1}  { return "east strip" }
  if {$x > $west_x1 && $x < $east_x0} { return "column channel" }
  return "row channels"
}

set summary [open $::env(SUMMARY) w]

# ----------------------------------------------------------------------
# Overflowed gcells
# ----------------------------------------------------------------------

set counts {}
set direction ""
set report [open [expr {[file exists $::env(CONGESTION_REPORT)] ? $::env(CONGESTION_REPORT) : "/dev/null"}] r]
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
  if {[regexp {overflow:(\d+)} $line -> overflow]} continue
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set key [list [place_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $direction]
    dict update counts $key entry {
      if {![info exists entry]} {
        set entry {0 0}
      }
      lassign $entry gcells total
      set entry [list [incr gcells] [expr {$total + $overflow}]]
    }
  }
}
close $report

puts $summary [format "%-16s %-10s %8s %9s" place direction gcells overflow]
foreach key [lsort [dict keys $counts]] {
  lassign $key place direction
  lassign [dict get $counts $key] gcells total
  puts $summary [format "%-16s %-10s %8d %9d" $place $direction $gcells $total]
}
if {![dict size $counts]} {
  puts $summary "no overflowed gcells"
}

# ----------------------------------------------------------------------
# Demand per cut
# ----------------------------------------------------------------------

# Nets whose global route runs along a strip, counted where their guides
# on the vertical layers cross a horizontal cut inside the strip, against
# the tracks there that no strap covers. The router holds back a fifth
# of them. The placed database has no guides, so only the routed stages
# get this table.
set vertical_layers {M3 M5 M7}
set cut_step 10.0

# Straps on the vertical layers, widened by half a pitch on each side
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $vertical_layers} continue
      set half [expr {[[$wire getTechLayer] getPitch] / 2}]
      dict lappend straps $layer [list [expr {[$wire xMin] - $half}] [expr {[$wire xMax] + $half}] \
        [$wire yMin] [$wire yMax]]
    }
  }
}

proc tracks_at {layer x0 x1 y} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set cut [ord::microns_to_dbu $y]
  set crossing {}
  foreach strap [dict get $::straps $layer] {
    if {[lindex $strap 2] < $cut && [lindex $strap 3] > $cut} {
      lappend crossing $strap
    }
  }
  set free 0
  foreach x [$grid getGridX] {
    if {$x < [ord::microns_to_dbu $x0] || $x >= [ord::microns_to_dbu $x1]} continue
    set covered 0
    foreach strap $crossing {
      if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr free
    }
  }
  return $free
}

set strips [list west 0 [expr {$west_x0 - 1.08}] east [expr {$east_x1 + 1.08}] $die_x1]
set cuts {}
for {set y [expr {$cut_step * ceil($south_y / $cut_step)}]} {$y < $north_y} {set y [expr {$y + $cut_step}]} {
  lappend cuts $y
}

set demand [dict create]
set crossing [dict create]
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {[llength $guides]} {
    incr guided
  }
  set seen [dict create]
  foreach guide $guides {
    set layer [[$guide getLayer] getName]
    if {$layer ni $vertical_layers} continue
    set box [$guide getBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach {strip x0 x1} $strips {
      if {$x < $x0 || $x >= $x1} continue
      foreach y $cuts {
        set cut [ord::microns_to_dbu $y]
        if {[$box yMin] < $cut && [$box yMax] > $cut && ![dict exists $seen "$strip $y $layer"]} {
          dict set seen "$strip $y $layer" 1
          dict incr demand "$strip $y $layer"
          dict lappend crossing "$strip $y" $net
        }
      }
    }
  }
}

set worst [dict create]
if {!$guided} {
  puts $summary "\nno global routes in the database, so no demand per cut"
} else {
  foreach {strip x0 x1} $strips {
    puts $summary [format "\n%s strip, x %.2f to %.2f um: nets along the strip and free tracks per cut" $strip $x0 $x1]
    puts $summary [format "%8s %13s %13s %13s %13s %6s" "y (um)" M3 M5 M7 total use]
    set worst_share 0.0
    foreach y $cuts {
      set cells {}
      set nets 0
      set tracks 0
      foreach layer $vertical_layers {
        set used [expr {[dict exists $demand "$strip $y $layer"] ? [dict get $demand "$strip $y $layer"] : 0}]
        set free [tracks_at $layer $x0 $x1 $y]
        lappend cells [format "%5d / %5d" $used $free]
        incr nets $used
        incr tracks $free
      }
      set share [expr {$tracks ? 100.0 * $nets / $tracks : 0.0}]
      puts $summary [format "%8.1f %13s %13s %13s %13s %5.1f%%" $y {*}$cells [format "%5d / %5d" $nets $tracks] $share]
      if {$share > $worst_share} {
        set worst_share $share
        dict set worst $strip $y
      }
    }
  }
}

# ----------------------------------------------------------------------
# Nets at the fullest cut by source and sink
# ----------------------------------------------------------------------

# Only registers keep their RTL names, so each net is traced back and
# forward through buffers and logic to the registers, slices and ports
# that it joins, which are named by unit
set units {
  {^req[01]_}              request
  {^lk[01]_req_ready}      window
  {^u_dispatch\.u_window}  window
  {^u_dispatch\.}          dispatch
  {^u_collect\.}           collector
  {^lk[01]_rsp_}           result
  {^u_registers\.}         registers
  {^u_fetch\.}             fetch
  {^u_distribute\.}        distributor
}

proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return slice
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return register
}

proc stops_trace {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

# Units reached from a net within a few levels of logic, towards its
# sinks (output) or its drivers (input)
proc trace_units {net direction} {
  set found {}
  set visited [dict create]
  set nets [list $net]
  for {set level 0} {$level < 12 && [llength $nets] && [llength $found] < 3} {incr level} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {($direction eq "output") == ([$bterm getIoType] eq "OUTPUT")} {
          lappend found port
        }
      }
      foreach iterm [$current getITerms] {
        if {$direction eq "output" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {[stops_trace $inst]} {
          lappend found [unit_of $inst]
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ni {SIGNAL CLOCK}} continue
          if {$direction eq "output" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return [join [lsort -unique $found] ", "]
}

dict for {strip y} $worst {
  set kinds [dict create]
  foreach net [lsort -unique [dict get $crossing "$strip $y"]] {
    dict incr kinds "[trace_units $net input] > [trace_units $net output]"
  }
  puts $summary [format "\nnets at y = %.1f um in the %s strip, by source > sink" $y $strip]
  set rows [lsort -integer -decreasing -index 1 [lmap {kind count} $kinds {list $kind $count}]]
  foreach row [lrange $rows 0 11] {
    puts $summary [format "%6d  %s" [lindex $row 1] [lindex $row 0]]
  }
}

close $summary
puts [exec cat $::env(SUMMARY)]

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The routing heat map stays empty without the router in the session, so
# the congestion picture shows the placer's estimate (RUDY)
if {[info exists ::env(PICTURE_DIR)]} {
  file mkdir $::env(PICTURE_DIR)
  save_image -resolution 0.5 -display_option {Layers/* false} \
    -display_option {{Misc/Detailed view} true} $::env(PICTURE_DIR)/fsc_top_cells.png
  save_image -resolution 0.5 -display_option {Layers/* false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PICTURE_DIR)/fsc_top_rudy.png
}
