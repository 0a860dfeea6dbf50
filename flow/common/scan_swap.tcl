# ----------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by scan flops in the database
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops from synthesis, as yosys lists them
set sync_flops {}
set list_file [open $::env(SYNC_FLOPS) r]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^[^/]+/\\?(\S+)$} [string trim $line] -> name]} {
    lappend sync_flops $name
  }
}
close $list_file

set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string map {\\ ""} $name] in $sync_flops} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_en_net

  # SI takes the flop's own QN until the chains are stitched, so that QN
  # carries the load of a chain and no tie cells are needed
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {[llength $sync_flops] != $kept} {
  error "scan_swap: [llength $sync_flops] synchronizer flops listed, $kept found"
}
puts "scan_swap: $swapped flops replaced by scan flops, $kept synchronizer flops kept"
