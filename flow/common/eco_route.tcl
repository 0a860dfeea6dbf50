# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed route of an ECO's legalised database, in a session of its own
# ----------------------------------------------------------------------

# The ECO stage writes its database after legalisation and the incremental
# global route, with the wires of every changed net destroyed. The
# detailed route runs here, so that it can be started again from that
# database: an incremental detailed route can stop with DRT-1231 (a pin
# without an access point) on a net that the ECO did not touch. The make
# rule then lists the pins that the router named, and the next attempt
# destroys the wires of their nets as well.

source flow/common/checks.tcl

read_db $::env(ECO_PLACED_DB)
set block     [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

set access_pins {}
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set pin_file [open $::env(ECO_ACCESS_PINS) r]
  set access_pins [lsort -unique [split [string trim [read $pin_file]] "\n"]]
  close $pin_file
}

set destroyed [dict create]
foreach pin $access_pins {
  if {$pin eq ""} {
    continue
  }
  # The router prints the database's names, whose brackets are escaped
  set cut   [string last "/" $pin]
  set name  [string range $pin 0 [expr {$cut - 1}]]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_route: the router named $pin, whose cell $name is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: the router named $pin, which has no net"
  }
  set net [$iterm getNet]
  if {[dict exists $destroyed [$net getName]]} {
    continue
  }
  dict set destroyed [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [llength $access_pins] pins without access named before,\
 [dict size $destroyed] more nets routed again"

# The top's routes are not clean yet, so its ECO bounds the router's passes
# (ECO_ROUTE_ARGS), as its route stage does
set route_args {}
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
  set route_args $::env(ECO_ROUTE_ARGS)
}
detailed_route -output_drc $stage_dir/eco.drc -verbose 1 {*}$route_args
check_placement -verbose
global_connect
write_db $::env(ECO_DB)
