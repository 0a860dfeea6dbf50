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
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layers {M4 M5}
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
# of the slice array. From there it splits in two binary levels, to the
# middle of each pair of rows and then to the row channel under each
# row, where a tap drives a leaf buffer under each slice's clock pin. All
# eight paths below the centre are alike in length and load.
proc slice_box {slice} {
  return [[$::block findInst u_slice_$slice] getBBox]
}
set column_x [microns [expr {([[slice_box 0] xMax] + [[slice_box 1] xMin]) / 2}]]
set row_tap_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_tap_y [expr {[microns [[slice_box [expr {2 * $row}]] yMin]] - 2.5}]
}
set split_y [list [expr {([lindex $row_tap_y 0] + [lindex $row_tap_y 1]) / 2}] \
                  [expr {([lindex $row_tap_y 2] + [lindex $row_tap_y 3]) / 2}]]
set centre_y [expr {([lindex $split_y 0] + [lindex $split_y 1]) / 2}]

set trunk_master   BUFx12_ASAP7_75t_L
set leaf_master    BUFx24_ASAP7_75t_L
set repeater_pitch 80.0
set trunk_cells    {}

set clock_pin_x [microns [[$clock_port getBBox] xMin]]
set root_net [add_buffer $trunk_master clk_trunk_root $port_net $clock_pin_x 2.0]

# Repeaters up to the centre, on the common path of all branches
set net $root_net
set repeaters [expr {int(ceil($centre_y / $repeater_pitch)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set net [add_buffer $trunk_master clk_trunk_repeater_$index $net $column_x \
             [expr {$centre_y * $index / ($repeaters + 1)}]]
}
set centre_net [add_buffer $trunk_master clk_trunk_centre $net $column_x $centre_y]

set tap_nets {}
foreach half {0 1} y $split_y {
  set split_net [add_buffer $trunk_master clk_trunk_split_$half $centre_net $column_x $y]
  foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap_net [add_buffer $trunk_master clk_tap_row_$row $split_net $column_x [lindex $row_tap_y $row]]
    foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set pin [[$block findInst u_slice_$slice] findITerm clk]
      set pin_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
      set leaf_net [add_buffer $leaf_master clk_leaf_slice_$slice $tap_net $pin_x [lindex $row_tap_y $row]]
      $pin connect $leaf_net
      lappend tap_nets $leaf_net
    }
  }
}

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# The top's own registers hang on one root off the trunk root, so that
# delay can be added ahead of their tree alone
set register_net [add_buffer $trunk_master clk_register_root $root_net [expr {$clock_pin_x - 3.0}] 2.0]
foreach iterm $register_pins {
  $iterm connect $register_net
}

# The tree builder is given the register nets only, so that the trunk is
# not buffered again. Nets behind a clock gate get a tree only if named.
set tree_nets [list [$register_net getName]]
set pclk_net [[$block findBTerm pclk] getNet]
lappend tree_nets [$pclk_net getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# ----------------------------------------------------------------------
# Balance against the slices
# ----------------------------------------------------------------------

# The slices' registers see the leaf arrival plus their own insertion,
# which the tree builder cannot know. Delay buffers go ahead of the
# register root until the top's mean register arrival at SS is within
# half a buffer of the slices'.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Name of the clock gate above a flop, or free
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

set top_flops {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] &&
      [clock_port [$inst findITerm CLK]] eq "clk"} {
    set pin [get_pins [$inst getName]/CLK]
    lappend top_flops $pin
    dict lappend groups [gate_of $inst] $pin
  }
}
set slice_clock_pins [get_pins u_slice_*/clk]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------
# Gated branch balance
# ----------------------------------------------------------------------

# The tree builder balances the gated subtrees against the free-running
# flops only coarsely. Delay buffers go in at the root of each group
# (the gate's clock pin, or the free tree's first buffer) until its mean
# arrival is within half a buffer of the latest group's.

# The free flops' tree hangs from the first buffer below the register
# root that leads to a flop without a gate
proc free_root {} {
  foreach iterm [[[[$::block findInst clk_register_root] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[string match BUF* [[$cell getMaster] getName]] &&
        [string match *_regs [[[$cell findITerm Y] getNet] getName]]} {
      return $cell
    }
  }
  return ""
}

set delay_cell  BUFx4_ASAP7_75t_L
set group_step  20.0
set group_added 0
for {set round 0} {$round < 6} {incr round} {
  set means [dict create]
  dict for {group pins} $groups {
    dict set means $group [mean_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set inserted 0
  dict for {group mean} $means {
    set deficit [expr {$latest - $mean}]
    if {$deficit < $group_step / 2} {
      continue
    }
    if {$group eq "free"} {
      set cell [free_root]
      if {$cell eq ""} {
        continue
      }
      set root [get_pins [$cell getName]/A]
    } else {
      set cell [$block findInst $group]
      set root [get_pins [$cell getName]/CLK]
    }
    set location [$cell getLocation]
    set count [expr {min(8, max(1, int(round($deficit / $group_step))))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $root -buffer_cell $delay_cell -buffer_name clk_group_delay_$group_added \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
      incr group_added
    }
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
puts [format "%d delay buffers at %d group roots, groups within %.1f ps of %.1f ps" \
  $group_added [dict size $groups] [expr {$group_step / 2}] $latest]

set root_box    [[$block findInst clk_register_root] getBBox]
set delay_x     [microns [$root_box xMin]]
set slice_mean  [expr {[mean_arrival $slice_clock_pins] + [lindex $slice_insertion 0]}]
set top_mean    [mean_arrival $top_flops]
set delay_step  0.0
set delay_count 0
puts [format "before balance: slice registers %.1f ps, top registers %.1f ps" $slice_mean $top_mean]
while {$delay_count < 40} {
  set deficit [expr {$slice_mean - $top_mean}]
  if {$deficit < max($delay_step, 10.0) / 2} {
    break
  }
  set count [expr {$delay_step > 0 ? max(1, int(round($deficit / $delay_step))) : 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins clk_register_root/A] -buffer_cell $delay_cell \
      -buffer_name clk_register_delay_$delay_count \
      -location [list [expr {$delay_x - 1.0 * ($delay_count + 1)}] 2.0]
    incr delay_count
  }
  estimate_parasitics -placement
  set before $top_mean
  set top_mean [mean_arrival $top_flops]
  set delay_step [expr {($top_mean - $before) / $count}]
  if {$delay_step <= 0} {
    stop_flow "a delay buffer ahead of the register root added no delay"
  }
}
puts [format "after balance: slice registers %.1f ps, top registers %.1f ps, %d delay buffers of %.1f ps" \
  $slice_mean $top_mean $delay_count $delay_step]

foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement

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

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# scan_en is free during repair, so that the chains and its tree are
# covered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

set setup_margin 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 20 -max_passes 6

write_db $stage_dir/setup.odb

# The hold margin covers the 5 ps of extra hold uncertainty that the A1
# stepping adds at the port registers, and the drift to routed parasitics.
# Hold buffers are capped at 5% of the cells, because the first repair of
# some 5,700 failing endpoints had not ended after ten minutes.
set hold_margin 10
set hold_buffer_percent 5
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -digits 1 \
  -format full_clock_expanded > $stage_dir/hold_before.rpt
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage $stage_dir cts
write_corners $stage_dir cts
write_db $stage_dir/$::env(DESIGN).odb
