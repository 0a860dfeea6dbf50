# ----------------------------------------------------------------------
# congestion.tcl
# Global route overflow by place on the top
# ----------------------------------------------------------------------

read_db $::env(PLACED_DB)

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

set summary [open $::env(SUMMARY) w]
puts $summary [format "%-16s %-10s %8s %9s" place direction gcells overflow]
foreach key [lsort [dict keys $counts]] {
  lassign $key place direction
  lassign [dict get $counts $key] gcells total
  puts $summary [format "%-16s %-10s %8d %9d" $place $direction $gcells $total]
}
if {![dict size $counts]} {
  puts $summary "no overflowed gcells"
}
close $summary
puts [exec cat $::env(SUMMARY)]

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The routing heat map stays empty without the router in the session, so
# the congestion picture shows the placer's estimate (RUDY)
set picture_dir [file normalize [file dirname $::env(SUMMARY)]/../pictures]
file mkdir $picture_dir
save_image -resolution 0.5 -display_option {Layers/* false} \
  -display_option {{Misc/Detailed view} true} $picture_dir/fsc_top_cells.png
save_image -resolution 0.5 -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $picture_dir/fsc_top_rudy.png
