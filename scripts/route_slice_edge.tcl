# ----------------------------------------------------------------------
# route_slice_edge.tcl
# Detailed route of one slice edge's nets alone
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------
# Nets on the edge
# ----------------------------------------------------------------------

# Pins within 1 um of the chosen edge (EDGE west or east) of SLICE
set inst [$block findInst $::env(SLICE)]
if {$inst eq "NULL"} {
  puts "route_slice_edge: no instance $::env(SLICE)"
  exit 1
}
set slice_box [$inst getBBox]
set depth [ord::microns_to_dbu 1.0]
set kept [dict create]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pin_box [$iterm getBBox]
  if {$::env(EDGE) eq "east"} {
    set inside [expr {[$slice_box xMax] - [$pin_box xMax]}]
  } else {
    set inside [expr {[$pin_box xMin] - [$slice_box xMin]}]
  }
  if {$inside <= $depth} {
    dict set kept [$net getName] 1
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $kept [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
puts "route_slice_edge: [dict size $kept] nets on the $::env(EDGE) edge of $::env(SLICE), $removed removed"

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

# Nothing is written back. The router's count per pass is in the log.
set_global_routing_layer_adjustment M2-M7 0.2
global_route -allow_congestion -congestion_iterations 8
detailed_route -output_drc $::env(REPORT) -droute_end_iter [expr {$::env(PASSES) - 1}] -verbose 1
