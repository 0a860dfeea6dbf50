# ----------------------------------------------------------------------
# route_fix.tcl
# Detailed route again of the nets that a bounded route left in violation
# ----------------------------------------------------------------------

# The top's route and ECO stages bound the router's passes. Where a few
# violations stay through the last passes (run 87: 4 markers at one M2
# line end between two nets in the west strip, unchanged over its last
# eleven passes), the router keeps repairing the same wires in the same
# place. This stage destroys the wires of every net that the stage's
# report (ROUTE_DRC) names, keeps the rest of the routes and the nets'
# guides, and routes those nets again. With no violation left, the
# database passes through unchanged.

source flow/common/checks.tcl

read_db $::env(ROUTED_DB)
# The route and ECO stages' layers
set_routing_layers -signal M2-M7 -clock M2-M7
set block     [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# Net names from the violation report, whose source lines
# read 'srcs: net:NAME net:NAME' (other sources, such as obstructions or
# pins of a cell, name no net)
set report [open $::env(ROUTE_DRC) r]
set names {}
set markers 0
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    # Split on blanks, not as a Tcl list, which would take the escapes out
    # of names such as req0_key\[206\], as the database holds them
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match "net:*" $source]} {
        lappend names [string range $source 4 end]
      }
    }
  }
}
close $report
set names [lsort -unique $names]
if {$markers > 0 && [llength $names] == 0} {
  error "route_fix: the report lists $markers markers, none of them on a named net"
}

# A marker between a signal net and a supply net (run 99: a signal wire
# against VDD) is cleared by routing the signal net again; the grid stays
# as it is
set fixed 0
set supplies 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route_fix: the report names net $name, which is not in the database"
  }
  if {[$net isSpecial]} {
    incr supplies
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "route_fix: net $name has no route guides to route it again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr fixed
}
if {$markers > 0 && $fixed == 0} {
  error "route_fix: the report lists $markers markers, none of them on a signal net"
}
puts "route_fix: $markers markers in the report, $fixed nets routed again, $supplies supply nets kept"

if {$fixed > 0} {
  detailed_route -output_drc $stage_dir/route_fix.drc -verbose 1 \
    -droute_end_iter $::env(FIX_LAST_PASS)
  check_antennas -report_file $stage_dir/antenna.rpt
} else {
  close [open $stage_dir/route_fix.drc w]
}
write_db $stage_dir/$::env(DESIGN).odb
