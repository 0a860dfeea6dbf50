# ----------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair at SS and FF
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/slice/settings.tcl
source flow/slice/tree_procs.tcl

# Corners
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}

read_db $::env(SCAN_DB)
read_constraints $::env(SDC)

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well ahead of the flops. Their clock pins are taken off here
# and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# ----------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------

# Left whole, each gate becomes an early branch of the tree with a deep
# subtree of its own, and its flops end up out of balance with the
# free-running ones. The flops of every gate are split by location into
# clusters of at most 32 flops and 25 um of half-perimeter, and each
# cluster gets its own copy of the gate (ICGx2, same enable and scan
# enable) at its centre. Every gate is then a leaf of the main tree with a
# short net.
proc split_by_location {points limit span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] < 2 || ([llength $points] <= $limit && $extent <= $span)} {
    return [list $points]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat \
    [split_by_location [lrange $points 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $points $half end] $limit $span]]
}

# The span limit is there because a leaf net strung along a 36 um row
# reached 467 ps on the global routes.
set cluster_limit 32
set cluster_span [expr {25 * $dbu}]
set clone_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  set clusters [split_by_location $points $cluster_limit $cluster_span]
  if {[llength $clusters] == 1} {
    continue
  }
  $gate swapMaster $clone_master
  set clock_net  [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net   [[$gate findITerm SE] getNet]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $clone_master "[$gate getName]_clone$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $copy_net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clone_count
    }
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "%-40s %4d flops  %2d clusters" [$gate getName] [llength $points] [llength $clusters]]
}
puts "$clone_count clock gate clones"
detailed_placement

# The platform estimates clock wire at 51 ohm/um. The tree is routed on
# M5, which has 19.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# ----------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------

# The tree builder leaves its two roots 35 to 70 um from the clock pin,
# driven by the port's BUFx2. Routed around the tag SRAMs, that net grew
# from 12 to 28 fF and its delay from 49 to 85 ps, so the whole tree
# drifted late against its estimate. A BUFx24 at the pin drives it now.
set clock_port    [$block findBTerm clk]
set port_net      [$clock_port getNet]
set port_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set port_loads    {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set port_tree_net [odb::dbNet_create $block clknet_port]
$port_tree_net setSigType CLOCK
set port_buffer [odb::dbInst_create $block $port_master clkbuf_port]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_tree_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_tree_net
set port_box [$clock_port getBBox]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax] - [$port_master getWidth]) / 2}] \
  [expr {round(0.27 * $dbu)}]
$port_buffer setPlacementStatus PLACED
puts "clock port buffer drives [llength $port_loads] tree roots"

# ----------------------------------------------------------------------
# Wide level nets
# ----------------------------------------------------------------------

# The tree builder stops dividing a region once it holds 15 sinks or
# fewer, so a sparse subtree can end in a level net that drives 12 to 16
# leaf buffers over 80 um. Such nets stay under 100 ps on placement
# estimates but reach 590 ps on the global routes. Each one is cut in two
# along its longer side, and each half gets a BUFx12 at its centre.
set split_fanout 6
set split_span   40.0
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set all_buffers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set all_buffers 0
      }
    }
  }
  if {$all_buffers && [llength $loads] >= $split_fanout} {
    lappend wide_nets $net $loads
  }
}

set split_count 0
foreach {net loads} $wide_nets {
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {$width + $height < $split_span} {
    continue
  }

  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set branch_net [odb::dbNet_create $block "clknet_split_$split_count"]
    $branch_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $split_master "clkbuf_split_$split_count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
  puts [format "%-52s %3d leaves  %5.1f x %5.1f um  split" [$net getName] \
    [llength $loads] $width $height]
}
puts "$split_count branch buffers on wide level nets"

# Each SRAM gets a buffer of its own at its clock pin, fed from the net
# one level above the nearest ungated leaf. Leaves that clock only gate
# copies count too, because the bank is ringed by gated flops: without
# them the nearest leaf lay 68 to 85 um away, and the data SRAMs were
# clocked 135 ps late on the global routes.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" &&
        ([string match SDF* $load_master] || [string match ICG* $load_master])} {
      set drives_flops 1
      break
    }
  }
  if {!$drives_flops} {
    continue
  }
  set driver $inst
  set gated 0
  while {$driver ne "NULL"} {
    set input_net [[$driver findITerm A] getNet]
    if {[llength [$input_net getBTerms]]} {
      break
    }
    set driver "NULL"
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![string match BUF* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
  }
  if {!$gated} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  stop_flow "no ungated leaf buffer found for the SRAMs"
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $sram_clock_pins {
  set pin_x [[$pin getBBox] xMin]
  set pin_y [[$pin getBBox] yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  set sram [$pin getInst]
  set index [lsearch $sram_clock_pins $pin]
  set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
  $sram_net setSigType CLOCK
  set sram_buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  [$sram_buffer findITerm A] connect $parent_net
  [$sram_buffer findITerm Y] connect $sram_net
  $pin connect $sram_net

  # Placed beside the pin face, outside the halo
  set sram_box [$sram getBBox]
  set halo [expr {round(1.5 * $dbu)}]
  if {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x} {
    set buffer_x [expr {[$sram_box xMin] - $halo - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $halo}]
  }
  $sram_buffer setLocation $buffer_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  puts [format "%-44s from %-28s %6.1f um" [$sram getName] [$parent_net getName] \
    [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Gated branch balance
# ----------------------------------------------------------------------

# The tree builder leaves the flops behind the clock gates about 100 ps
# ahead of the free-running flops, which costs every path from the S0 and
# S2 registers into the queue and message entries. Delay buffers are
# added at each gate's clock pin until its flops' mean arrival is within
# half a buffer of the free-running flops' mean. The gates' enable paths
# lose the same time, and they fail with any real tree (below).
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver $inst
  set gate ""
  while {$gate eq ""} {
    set net [[$driver findITerm [expr {$driver eq $inst ? "CLK" : "A"}]] getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
    set previous $driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq $previous} {
      stop_flow "clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
  }
  set pin "[$inst getName]/CLK"
  if {$gate eq ""} {
    lappend free_flops $pin
  } else {
    dict lappend gate_flops $gate $pin
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set delay_cell BUFx4_ASAP7_75t_L
set delay_step 26.0
set free_mean [mean_arrival $free_flops]
set added 0
for {set round 0} {$round < 8} {incr round} {
  set inserted 0
  dict for {gate pins} $gate_flops {
    set deficit [expr {$free_mean - [mean_arrival $pins]}]
    if {$deficit > $delay_step / 2} {
      set location [[$block findInst $gate] getLocation]
      insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $delay_cell \
        -buffer_name clkdelay_${added} -location [list \
          [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      incr inserted
      incr added
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
puts [format "free-running flops %d, mean arrival %.1f ps, %d delay buffers at the gates" \
  [llength $free_flops] $free_mean $added]
dict for {gate pins} $gate_flops {
  puts [format "  %-40s %4d flops  %7.1f ps" $gate [llength $pins] [mean_arrival $pins]]
}

# ----------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------

# The port budgets count from the mean register arrival, which the SDC
# measures only once the tree exists, so it is read a second time
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $::env(STAGE_DIR) tree
report_clock_spread $::env(STAGE_DIR)/tree.spread.rpt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Signal nets are repaired to 170 ps, below the SDC's 250, so that the A1
# stepping, which allows 180 ps, needs no repair of its own. The SDC that
# sign-off reads keeps 250.
set flow_max_transition 170
set cts_slew_margin     15
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $cts_slew_margin
set_case_analysis 0 [get_ports scan_en]

set cts_setup_margin 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin

# Hold is left to the route stage, where it is repaired on the global
# routes. Repaired here as well, the tree's drift on the routes (30 to
# 130 ps) made the route stage add another 4,400 buffers over the 5,300
# placed here.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage $::env(STAGE_DIR) cts
set corner_file [open $::env(STAGE_DIR)/cts.corners w]
foreach corner {ss ff} {
  foreach delay {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    puts $corner_file [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
  }
}
close $corner_file
puts [exec cat $::env(STAGE_DIR)/cts.corners]
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $::env(STAGE_DIR)/cts.clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $::env(STAGE_DIR)/cts.clock.rpt
}
report_clock_spread $::env(STAGE_DIR)/cts.spread.rpt
report_hold_share $::env(STAGE_DIR)/cts.hold_share.rpt
report_transition_histogram $::env(STAGE_DIR)/cts.transition.rpt
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
