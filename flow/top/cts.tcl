# ----------------------------------------------------------------------
# cts.tcl
# Clock trunk, register trees and timing repair
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/clocks.tcl
source flow/top/corners.tcl

read_db $::env(SCAN_DB)
read_constraints $::env(SDC)

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layers {M6 M7}
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [[$db getTech] getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)

# Clock insertion of the slice from its clk pin to its registers, at SS
# and FF
set slice_insertion $::env(SLICE_INSERTION)

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc add_buffer {master name input_net x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output_net [odb::dbNet_create $::block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::dbu) - $width / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $output_net
}

# ----------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------

# Left whole, a gate is an early branch of the tree with a deep subtree of
# its own, out of balance with the free-running flops. The flops of every
# gate are split by location into clusters of at most 24 flops and 20 um
# of half-perimeter, and each cluster gets its own copy of the gate
# (ICGx4, same enable and scan enable) at its centre. Every gate is then a
# leaf of the register tree with a short net that needs no buffers. With
# ICGx2 copies and up to 32 flops over 25 um, as in the slice, the strips'
# sparse register rows gave 118 ps of clock transition at TT (limit 60).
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

set cluster_limit 24
set cluster_span  [expr {20 * $dbu}]
set clone_master  [$db findMaster ICGx4_ASAP7_75t_L]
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
  if {![llength $points]} {
    continue
  }
  set clusters [split_by_location $points $cluster_limit $cluster_span]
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
      $copy_net setSigType CLOCK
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
puts "[llength $gates] clock gates, $clone_count clones"

# ----------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set slice_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $slice_pins] != 8} {
  stop_flow "clk reaches [llength $slice_pins] slice pins, not 8"
}
foreach iterm [concat $slice_pins $register_pins] {
  $iterm disconnect
}
puts "clk: [llength $slice_pins] slice pins, [llength $register_pins] top sinks"

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The trunk climbs the column channel from the clock pin to the middle
# of the slice array. From there one side splits to the middle of each
# pair of rows and again to a tap in the row channel under each row,
# which drives a leaf buffer under each slice's clk pin. All eight slice
# paths have the same cells, wire and load. The other side carries the
# register trees through a trunk, splits and taps of their own, so that
# their load and their delay cells never reach the slice pins. Every
# stage is a BUFx24, whose input takes only 2.3 fF, and the climb to the
# centre has a repeater every 120 um of M7.
proc slice_box {slice} {
  return [[$::block findInst u_slice_$slice] getBBox]
}
set column_x [microns [expr {([[slice_box 0] xMax] + [[slice_box 1] xMin]) / 2}]]
# Each tap stands half a row channel below its slices
set tap_drop [expr {([microns [[slice_box 2] yMin]] - [microns [[slice_box 0] yMax]]) / 2}]
set row_tap_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_tap_y [expr {[microns [[slice_box [expr {2 * $row}]] yMin]] - $tap_drop}]
}
set split_y [list [expr {([lindex $row_tap_y 0] + [lindex $row_tap_y 1]) / 2}] \
                  [expr {([lindex $row_tap_y 2] + [lindex $row_tap_y 3]) / 2}]]
set centre_y [expr {([lindex $split_y 0] + [lindex $split_y 1]) / 2}]

set trunk_master BUFx24_ASAP7_75t_L
set trunk_pitch  120.0
set trunk_cells  {}

set clock_pin_x [microns [[$clock_port getBBox] xMin]]
set root_net [add_buffer $trunk_master clk_trunk_root $port_net $clock_pin_x 2.0]

set net $root_net
set repeaters [expr {int(ceil($centre_y / $trunk_pitch)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set net [add_buffer $trunk_master clk_trunk_repeater_$index $net $column_x \
             [expr {$centre_y * $index / ($repeaters + 1)}]]
}
set centre_net [add_buffer $trunk_master clk_trunk_centre $net $column_x $centre_y]

# Slice side
set slice_taps {}
foreach half {0 1} y $split_y {
  set split_net [add_buffer $trunk_master clk_slice_split_$half $centre_net [expr {$column_x - 2.0}] $y]
  foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap_y [lindex $row_tap_y $row]
    set tap_net [add_buffer $trunk_master clk_slice_tap_$row $split_net [expr {$column_x - 2.0}] $tap_y]
    lappend slice_taps clk_slice_tap_$row
    foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set pin [[$block findInst u_slice_$slice] findITerm clk]
      set pin_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
      $pin connect [add_buffer $trunk_master clk_slice_leaf_$slice $tap_net $pin_x $tap_y]
    }
  }
}

# Register side
set register_trunk_net [add_buffer $trunk_master clk_register_trunk $centre_net [expr {$column_x + 2.0}] $centre_y]
set register_tap_nets [dict create]
foreach half {0 1} y $split_y {
  set split_net [add_buffer $trunk_master clk_register_split_$half $register_trunk_net [expr {$column_x + 2.0}] $y]
  foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    dict set register_tap_nets $row \
      [add_buffer $trunk_master clk_register_tap_$row $split_net [expr {$column_x + 2.0}] [lindex $row_tap_y $row]]
  }
}

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# The top's registers stand in three strips (west, east and south) around
# the slice array. One tree over the whole die put its branch points on
# the slices, and one tree a strip ended in leaf nets over 300 um, so that
# the sinks spread over 300 ps either way. The west and east strips are
# therefore cut into bands of half a slice row, and each band and the
# south strip get one root for the free-running flops and one for the
# clock gates, at the centroid of their sinks. With a band a row, the
# window's root held 210 gate copies under up to six buffer levels, and
# its latest leaf net came 45 ps after the slices' registers, which then
# had to wait for it.
set west_edge  [microns [[slice_box 0] xMin]]
set east_edge  [microns [[slice_box 1] xMax]]
set south_edge [microns [[slice_box 0] yMin]]
set row_pitch  [expr {[microns [[slice_box 2] yMin]] - $south_edge}]

# Registers that the placer put in the column channel get a root of their
# own. Counted with a strip, they drew its leaf nets across a slice, 250 to
# 460 ps late on the global routes (run 48).
set column_x0  [microns [[slice_box 0] xMax]]
set column_x1  [microns [[slice_box 1] xMin]]

proc region_of {inst} {
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  if {$y < $::south_edge} {
    return south
  }
  set row [expr {min(3, int(($y - $::south_edge) / $::row_pitch))}]
  if {$x > $::column_x0 && $x < $::column_x1} {
    return "column$row"
  }
  set band [expr {min(7, int(2 * ($y - $::south_edge) / $::row_pitch))}]
  return [expr {$x < ($::west_edge + $::east_edge) / 2 ? "west$band" : "east$band"}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set root_sinks [dict create]
set band_sinks [dict create]
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set region [region_of $inst]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "free"}]
  dict lappend root_sinks "${region}_$kind" $iterm
  dict lappend band_sinks $region $iterm
}

# A band is fed from the nearest register tap along the row channel and
# then along the strip, through a repeater every 120 um, to a band buffer
# at the centroid of its sinks, which drives the band's two roots. Fed
# straight from the tap, the west band roots hung on up to 250 um of
# unbuffered wire (163 ps on the placement estimate). The column channel
# and the south strip hang on the register taps directly.
set feed_pitch 120.0

proc feed_net {name tap_net row x y} {
  set tap_y [lindex $::row_tap_y $row]
  set dx [expr {$x - $::column_x}]
  set dy [expr {$y - $tap_y}]
  set count [expr {int(floor((abs($dx) + abs($dy)) / $::feed_pitch))}]
  set net $tap_net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $::feed_pitch}]
    if {$distance <= abs($dx)} {
      set feed_x [expr {$::column_x + ($dx < 0 ? -$distance : $distance)}]
      set feed_y $tap_y
    } else {
      set feed_x $x
      set feed_y [expr {$tap_y + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
    }
    set net [add_buffer $::trunk_master ${name}_feed_$index $net $feed_x $feed_y]
  }
  return $net
}

set band_nets [dict create]
dict for {band iterms} $band_sinks {
  if {![regexp {^(west|east)} $band]} {
    set row [expr {[regexp {column(\d)} $band -> row] ? $row : 0}]
    dict set band_nets $band [dict get $register_tap_nets $row]
    continue
  }
  lassign [centroid $iterms] x y
  set row 0
  foreach tap_y $row_tap_y {
    if {abs($tap_y - $y) < abs([lindex $row_tap_y $row] - $y)} {
      set row [lsearch $row_tap_y $tap_y]
    }
  }
  set tap_net [dict get $register_tap_nets $row]
  set feed [feed_net clk_band_$band $tap_net $row $x $y]
  dict set band_nets $band [add_buffer $trunk_master clk_band_$band $feed $x $y]
}

set tree_nets {}
dict for {group iterms} $root_sinks {
  lassign [centroid $iterms] x y
  set band [lindex [split $group _] 0]
  set net [add_buffer BUFx12_ASAP7_75t_L clk_root_$group [dict get $band_nets $band] $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  puts [format "register root %-12s %4d sinks at %.1f, %.1f um" $group [llength $iterms] $x $y]
}

# The tree builder is given the register roots and pclk only, so that the
# trunk is not buffered again. The gates' clusters are left as they are,
# so that each gate drives its flops directly.
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Leaf clusters are kept to 16 sinks within 25 um for the same reason
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 -apply_ndr none

# ----------------------------------------------------------------------
# Wide clock nets
# ----------------------------------------------------------------------

# The tree builder stops dividing a region once it holds 15 sinks or
# fewer, so sparse gates end on one net over 100 um or more, with 200 ps
# of wire to the far end. Such a leaf net is cut in two along its longer
# side, each half gets a BUFx8 at its centroid, and the halves are cut
# again until every net spans under 40 um. Nets into buffers are left
# alone, because a cut there deepened one branch of a tree by two levels.
set split_span   40.0
set split_master [$db findMaster BUFx8_ASAP7_75t_L]
set split_count  0

proc split_wide {net depth} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  if {[llength $points] < 2 || $depth > 4} {
    return
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
  set height [microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
  if {$width + $height < $::split_span} {
    return
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set branch_net [odb::dbNet_create $::block "clknet_split_$::split_count"]
    $branch_net setSigType CLOCK
    set buffer [odb::dbInst_create $::block $::split_master "clkbuf_split_$::split_count"]
    incr ::split_count
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    split_wide $branch_net [expr {$depth + 1}]
  }
}

set wide_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
      ![regexp {^(clkbuf_|clk_root_)} [[$driver getInst] getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  split_wide $net 0
}
puts "$split_count branch buffers on wide clock nets"

detailed_placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Balance on the clock routes
# ----------------------------------------------------------------------

# Every flop is brought to the slices' register arrival at SS, which is
# the mean arrival at the slice pins plus the slice's own latency. The
# design is routed globally once, as the global stage will route it, and
# arrivals are read on those routes. Run 49's gated flops stood 70 to
# 150 ps earlier on the placement estimate than on its global routes.
# With the clock nets routed alone, the window's roots came 26 to 33 ps
# later on the global stage's routes, where the strip's signals pushed
# their nets into detours.
#
# BUFx4 delay cells go in from the top down: ahead of the register
# trunk, the register taps, the bands, the roots and last every leaf
# driver (gate copy or buffer), each time as many as bring the latest
# leaf net below that point to the target. Delay high in the tree is
# shared by more flops, which keeps the unshared clock path, and so the
# derates, small. Each batch measures what a cell gave, and the next
# batch counts with that step. Should the registers be late even without
# delay, the slice taps are delayed first.
set delay_cell     BUFx4_ASAP7_75t_L
set delay_count    0
set balance_corner ss
set slice_latency  [lindex $::env(SLICE_LATENCY) 0]
if {![string is double -strict $slice_latency]} {
  stop_flow "no slice register latency in SLICE_LATENCY ($::env(SLICE_LATENCY)): make slice-views writes it"
}

proc route_design {} {
  set_global_routing_layer_adjustment M2-M7 0.2
  global_route -congestion_iterations 8 -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

# Delay cells go in between these two, so that only the changed clock
# nets are routed again, in seconds. A second full route in one session
# crashed the router (findNets).
proc begin_edits {} {
  global_route -start_incremental
}

proc end_edits {} {
  global_route -end_incremental -congestion_iterations 2 -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

proc arrival_at {pin} {
  return [dict get [corner_arrivals [get_pins $pin]] $::balance_corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Delay cells ahead of a cell's clock input, beside it. They are made in
# odb, because insert_buffer stops (EST-0104) on global-route parasitics.
proc add_delay {name count} {
  set inst [$::block findInst $name]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::delay_cell] clk_delay_$::delay_count]
    set net [odb::dbNet_create $::block clk_delay_${::delay_count}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x [expr {$y + round(0.27 * $::dbu * ($index + 1))}]
    $buffer setPlacementStatus PLACED
    incr ::delay_count
  }
}

# Cells between a cell and the clock port
proc ancestors {inst} {
  set found {}
  while {1} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
      return $found
    }
    set inst [[$net getFirstOutput] getInst]
    lappend found [$inst getName]
  }
}

# Flop clock pins by leaf driver, and the balance points above each
set leaf_pins  [dict create]
set leaf_above [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq "clk"} {
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend leaf_pins [$driver getName] "[$inst getName]/CLK"
  }
}
dict for {driver pins} $leaf_pins {
  dict set leaf_above $driver [concat [list $driver] [ancestors [$block findInst $driver]]]
}
set levels {
  {^clk_register_trunk$}
  {^clk_register_tap_}
  {^clk_band_[a-z]+[0-9]$}
  {^clk_root_}
  {leaf}
}

# Latest leaf net below each point of a level
proc latest_below {pattern means} {
  set latest [dict create]
  dict for {driver value} $means {
    set above [dict get $::leaf_above $driver]
    set points [expr {$pattern eq "leaf" ? [list $driver] : [lsearch -all -inline -regexp $above $pattern]}]
    foreach point $points {
      if {![dict exists $latest $point] || $value > [dict get $latest $point]} {
        dict set latest $point $value
      }
    }
  }
  return $latest
}

proc leaf_means {} {
  set means [dict create]
  dict for {driver pins} $::leaf_pins {
    dict set means $driver [mean [lmap pin $pins {arrival_at $pin}]]
  }
  return $means
}

proc slice_mean {} {
  return [mean [lmap slice {0 1 2 3 4 5 6 7} {arrival_at u_slice_$slice/clk}]]
}

# The trunk, the splits, the taps and the feeds keep twice the spacing on
# M6 and M7 at the minimum width. On a small routed trial the router
# passed twice and five times the width there, but the kit's rule deck
# flagged M6.W.3 (no even multiple of the minimum width) and V6.M7.AUX.2
# (a via as wide as the wire above it).
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064}
foreach inst $trunk_cells {
  if {![regexp {^clk_(slice_leaf|root)_} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}

route_design
set step 25.0
set means [leaf_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {[slice_mean] + $slice_latency}]
if {$latest > $target + $step / 2} {
  set count [expr {int(round(($latest - $target) / $step))}]
  set before [slice_mean]
  begin_edits
  foreach tap $slice_taps {
    add_delay $tap $count
  }
  end_edits
  set step [expr {([slice_mean] - $before) / $count}]
  set target [expr {[slice_mean] + $slice_latency}]
  set means [leaf_means]
}

# Upper levels stop a quarter step short of the target, so that no leaf
# net is pushed past it. Leaf drivers round to the nearest step.
for {set pass 0} {$pass < 3} {incr pass} {
  set inserted 0
  foreach pattern $levels {
    set rounding [expr {$pattern eq "leaf" ? 0.5 : 0.25}]
    set pending [dict create]
    dict for {point late} [latest_below $pattern $means] {
      set count [expr {int(floor(($target - $late) / $step + $rounding))}]
      if {$count > 0} {
        dict set pending $point [list $late $count]
      }
    }
    puts [format "pass %d, %-24s target %.1f ps, leaf nets %.1f to %.1f ps, %d points take delay" \
      $pass $pattern $target [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] [dict size $pending]]
    if {![dict size $pending]} {
      continue
    }
    begin_edits
    dict for {point entry} $pending {
      add_delay $point [lindex $entry 1]
    }
    end_edits
    set means [leaf_means]
    set now [latest_below $pattern $means]
    set gained 0.0
    set cells 0
    dict for {point entry} $pending {
      lassign $entry late count
      set gained [expr {$gained + [dict get $now $point] - $late}]
      incr cells $count
    }
    set step [expr {$gained / $cells}]
    if {$step <= 1.0} {
      stop_flow "delay cells ahead of $pattern added no delay"
    }
    incr inserted $cells
  }
  if {!$inserted} {
    break
  }
}
puts "$delay_count delay cells in the clock tree, $step ps each at SS"

report_clock_arrival $stage_dir/tree.arrival [dict create ss $slice_latency ff [lindex $::env(SLICE_LATENCY) 1]]

foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
write_db $stage_dir/tree.odb

# ----------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------

# The port budgets count from the mean register arrival, which the SDC
# measures only once the tree exists, so it is read a second time
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
apply_slice_insertion $slice_insertion

# Every signal net is repaired to 170 ps of transition, against the
# 250 ps limit of the SDC, for the A1 stepping's slower cells
set flow_max_transition 170
set_max_transition $flow_max_transition [current_design]

estimate_parasitics -placement
report_stage $stage_dir tree
write_corners $stage_dir tree

# How the slice's views meet the top's clock: the worst path into and out
# of one slice, with the clock path expanded
set slice_inputs  [get_pins u_slice_0/* -filter "direction == input"]
set slice_outputs [get_pins u_slice_0/* -filter "direction == output"]
report_checks -to $slice_inputs -format full_clock_expanded -digits 1 -fields {cap slew} > $stage_dir/tree.slice_ports.rpt
report_checks -through $slice_outputs -format full_clock_expanded -digits 1 -fields {cap slew} >> $stage_dir/tree.slice_ports.rpt
report_checks -path_delay min -to $slice_inputs -format full_clock_expanded -digits 1 >> $stage_dir/tree.slice_ports.rpt
report_checks -from [get_ports rst_n] -format full_clock_expanded -digits 1 -fields {cap slew fanout} > $stage_dir/tree.named_paths.rpt
report_checks -from [get_ports {lk1_req_hash[*]}] -format full_clock_expanded -digits 1 -fields {cap slew fanout} >> $stage_dir/tree.named_paths.rpt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# scan_en and test_mode are free during repair, so that the chains and
# both trees are covered. Held at their cases, the two nets stay
# unbuffered (test_mode had 2.4 ns of slew at the slices).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis [expr {$::env(FSC_MODE) eq "func" ? 0 : 1}] [get_ports test_mode]

set setup_margin 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 20 -max_passes 6

write_db $stage_dir/setup.odb

# The hold margin covers the 5 ps of hold uncertainty that the A1
# stepping adds to the SDC's 5 ps at the port registers, and the drift to
# routed parasitics. The buffer cap is raised from 5% to 20% of the cells,
# because at 5% the repair stopped (RSZ-0060) with hold still failing.
# The HB delay cells are let in for hold alone. With BUFx2 only the repair
# added 8,307 cells, piled beside the port registers in both strips, and
# the global route overflowed there.
set hold_margin 10
set hold_buffer_percent 20
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -digits 1 \
  -format full_clock_expanded > $stage_dir/hold_before.rpt
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

source flow/top/legal_procs.tcl
clear_slices
clear_column

detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage $stage_dir cts
write_corners $stage_dir cts
write_db $stage_dir/$::env(DESIGN).odb
