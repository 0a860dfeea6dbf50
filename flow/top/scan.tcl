# ----------------------------------------------------------------------
# scan.tcl
# Scan chain stitching of the placed top
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/clocks.tcl

read_db $::env(PLACED_DB)
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_constraints $::env(SDC)

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M4 M5}
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    stop_flow "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
set core_flops [dict get $domains clk]
set apb_flops  [dict get $domains pclk]
puts "scan flops: [llength $core_flops] on clk, [llength $apb_flops] on pclk"

# The synchronizer flops stay plain flops, so no chain can start or end
# on one. This is checked, since a swapped synchronizer would break the
# crossing check.
set sync_names {}
set list_file [open $::env(SYNC_FLOPS) r]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^[^/]+/\\?(\S+)$} [string trim $line] -> name]} {
    lappend sync_names $name
  }
}
close $list_file
foreach member [concat $core_flops $apb_flops] {
  if {[string map {\\ ""} [[lindex $member 0] getName]] in $sync_names} {
    stop_flow "synchronizer flop [[lindex $member 0] getName] was swapped for a scan flop"
  }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Flops are ordered by the clock gate that drives them, so that a shift
# hop seldom crosses from one gated subtree to another. Hops across
# subtrees see their difference in insertion as hold skew, and ordering
# by place alone made 7,859 hold misses after the tree. A gate's flops
# are further split by the region they stand in (west strip, the middle
# between the slice columns, east strip), since a free-running group
# spans both strips: climbing its west half and coming down its east
# half, it crossed the die at the top in one hop, through 13 wire buffers
# (run 80's worst setup path, -124.2 ps in shift). Groups follow each
# other by region, west to east, and within a region each group climbs
# its west half and comes down its east half (or the reverse) and is
# followed by the group whose nearer end is nearest. The core order is
# then cut into chains of equal count.
set first_chain      48
set core_chains      7
set apb_chain        55
set scan_chain_limit 1000

proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $up $down]
}

# Name of the clock gate above a flop, or the clock port
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return free
}

# Region of a location: 0 in the west strip, 2 in the east strip, 1 in
# between (the column channel and the south strip)
proc slice_edge {slice side} {
  set inst [$::block findInst u_slice_$slice]
  if {$inst eq "NULL"} {
    stop_flow "no slice u_slice_$slice"
  }
  return [expr {$side eq "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}]
}
set west_edge [slice_edge 0 west]
set east_edge [slice_edge 1 east]

proc region_of {x} {
  return [expr {$x < $::west_edge ? 0 : ($x >= $::east_edge ? 2 : 1)}]
}

proc hop_length {from to} {
  return [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
}

# Each group is walked as strip_order gives it, forwards or backwards.
# Within a region, the next group is the one whose nearer end is nearest
# to the last flop so far; the regions follow each other west to east.
proc group_order {flops} {
  set groups [dict create]
  foreach member $flops {
    set region [region_of [lindex $member 1]]
    dict lappend groups [list $region [gate_of [lindex $member 0]]] $member
  }
  set order {}
  foreach region {0 1 2} {
    set walks {}
    dict for {key members} $groups {
      if {[lindex $key 0] != $region} continue
      set sum 0
      foreach member $members {
        incr sum [lindex $member 1]
      }
      lappend walks [list [expr {$sum / [llength $members]}] [strip_order $members]]
    }
    set walks [lsort -integer -index 0 $walks]
    while {[llength $walks]} {
      set pick 0
      set reverse 0
      if {[llength $order]} {
        set last [lindex $order end]
        set best -1
        set index 0
        foreach walk $walks {
          set steps [lindex $walk 1]
          foreach end {0 1} member [list [lindex $steps 0] [lindex $steps end]] {
            set distance [hop_length $last $member]
            if {$best < 0 || $distance < $best} {
              set best $distance
              set pick $index
              set reverse $end
            }
          }
          incr index
        }
      }
      set steps [lindex $walks $pick 1]
      if {$reverse} {
        set steps [lreverse $steps]
      }
      lappend order {*}$steps
      set walks [lreplace $walks $pick $pick]
    }
  }
  return $order
}

set chains [dict create]
set core_order [group_order $core_flops]
set core_count [llength $core_order]
set first 0
for {set index 0} {$index < $core_chains} {incr index} {
  set last [expr {($index + 1) * $core_count / $core_chains}]
  dict set chains [expr {$first_chain + $index}] [lrange $core_order $first [expr {$last - 1}]]
  set first $last
}
dict set chains $apb_chain [group_order $apb_flops]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

dict for {chain members} $chains {
  if {![llength $members]} {
    stop_flow "chain $chain has no flops"
  }
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stop_flow "scan ports of chain $chain are missing"
  }

  # The input is unused in the RTL and may have no net
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set source [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $source
  set in_box [$scan_in getBBox]
  $in_buffer setLocation [$in_box xMin] [expr {round(1.5 * $dbu)}]
  $in_buffer setPlacementStatus PLACED

  foreach member $members {
    set flop [lindex $member 0]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL. The port leaves the tie net, and the
  # tie cell goes only once it drives nothing else.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $source
  [$out_buffer findITerm Y] connect $out_net
  set out_box [$scan_out getBBox]
  $out_buffer setLocation [$out_box xMin] [expr {round(1.5 * $dbu)}]
  $out_buffer setPlacementStatus PLACED
}

# The slices' chains leave through their own scan_out pins. Sign-off
# times a slice as a cell, so a port fed straight from a slice pin meets
# logic with no buffer between (run 62: scan_out[0] to [11], whose slices
# stand next to the ports, so no repeater came either). Each such port gets
# a buffer beside it.
set passed_buffers 0
for {set chain 0} {$chain < $first_chain} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    stop_flow "scan_out\[$chain\] is missing or has no net"
  }
  # The port keeps its net, whose name the netlist writer gives to the
  # port bit: moved to a new net, the port's old net kept that name and
  # the written netlist fed the buffer from its own output (run 66).
  set port_net  [$scan_out getNet]
  set slice_net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $slice_net
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $slice_net
  [$out_buffer findITerm Y] connect $port_net
  set out_box [$scan_out getBBox]
  $out_buffer setLocation [$out_box xMin] [expr {round(1.5 * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  incr passed_buffers
}
puts "scan: $passed_buffers buffers at the slices' scan_out ports"

# ----------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------

set chain_file [open $::env(STAGE_DIR)/chains.txt w]
puts $chain_file [format "%-6s %-6s %6s  %-44s %s" chain clock flops first last]
set total 0
dict for {chain members} $chains {
  set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
  puts $chain_file [format "%-6d %-6s %6d  %-44s %s" $chain $clock [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  if {[llength $members] > $scan_chain_limit} {
    stop_flow "chain $chain holds [llength $members] flops, over $scan_chain_limit"
  }
  incr total [llength $members]
}
close $chain_file
puts [exec cat $::env(STAGE_DIR)/chains.txt]

# Shift hops by length, from the placed locations, with the longest
set hops {}
dict for {chain members} $chains {
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    set length [expr {[hop_length $from $to] / double($dbu)}]
    lappend hops [list $length [[lindex $from 0] getName] [[lindex $to 0] getName]]
  }
}
set hops [lsort -real -decreasing -index 0 $hops]
set hop_file [open $::env(STAGE_DIR)/hops.txt w]
foreach bound {25 50 100 200} {
  set over 0
  foreach hop $hops {
    if {[lindex $hop 0] > $bound} {
      incr over
    }
  }
  puts $hop_file [format "shift hops over %3d um: %d of %d" $bound $over [llength $hops]]
}
foreach hop [lrange $hops 0 9] {
  puts $hop_file [format "%7.1f um  %s -> %s" {*}$hop]
}
close $hop_file
puts [exec cat $::env(STAGE_DIR)/hops.txt]

# Every scan flop on exactly one chain, none left on its own QN
set looped 0
foreach member [concat $core_flops $apb_flops] {
  set flop [lindex $member 0]
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped || $total != [llength $core_flops] + [llength $apb_flops]} {
  stop_flow "$looped flops still looped, $total on chains"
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
