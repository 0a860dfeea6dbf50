# ----------------------------------------------------------------------
# scan.tcl
# Scan chain stitching of the placed slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/read_libs.tcl
source flow/slice/settings.tcl

read_db $::env(PLACED_DB)
read_constraints $::env(SDC)

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  stop_flow "no scan flop found"
}

# The chains split the slice into vertical strips of equal flop count, in
# the order of their pins along the south edge. Each chain climbs the west
# half of its strip and comes down the east half, so that both ends stay
# near the south edge.
set scan_chains      6
set scan_chain_limit 1000
set flops [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $scan_chains}]
  set strip [lsort -integer -index 1 [lrange $flops $first [expr {$last - 1}]]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [concat $up $down]
  set first $last
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stop_flow "scan ports of chain $chain are missing"
  }

  set source [$scan_in getNet]
  foreach member $members {
    set flop [lindex $member 0]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL. The tie cell goes, and the last flop
  # of the chain drives the port through a buffer.
  set tie_net [$scan_out getNet]
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $scan_out disconnect
  odb::dbNet_destroy $tie_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set last_flop [lindex $members end 0]
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
                    "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $source
  [$out_buffer findITerm Y] connect $out_net
  set out_pin [$scan_out getBBox]
  $out_buffer setLocation [$out_pin xMin] [expr {round(1.5 * $dbu)}]
  $out_buffer setPlacementStatus PLACED

  set in_pin [$scan_in getBBox]
  insert_buffer -net [$scan_in getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_in_buffer_$chain \
    -location [list [expr {[$in_pin xMin] / double($dbu)}] 1.5]

  lappend lengths [llength $members]
}

set chain_file [open $::env(STAGE_DIR)/chains.txt w]
puts $chain_file [format "%-8s %8s  %-40s %s" chain flops first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $chain_file [format "%-8d %8d  %-40s %s" $chain [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $chain_file
puts [exec cat $::env(STAGE_DIR)/chains.txt]

# Every flop on a chain, none looped
set looped 0
foreach member $flops {
  set flop [lindex $member 0]
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped || [tcl::mathop::+ {*}$lengths] != $flop_count} {
  stop_flow "$looped flops still looped, [tcl::mathop::+ {*}$lengths] of $flop_count on chains"
}
if {[lindex [lsort -integer $lengths] end] > $scan_chain_limit} {
  stop_flow "a chain holds more than $scan_chain_limit flops"
}

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage $::env(STAGE_DIR) scan
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
