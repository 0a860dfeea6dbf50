# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing of the slice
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

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set stage_dir $::env(STAGE_DIR)

proc write_corners {dir name} {
  set corner_file [open $dir/$name.corners w]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
      puts $corner_file [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
    }
  }
  close $corner_file
  puts [exec cat $dir/$name.corners]
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The overflow that global routing leaves after 15 rounds goes on to the
# detailed router, which resolves small amounts. The congestion report
# shows where.
# Resistance-aware routing puts long nets on the upper layers: on the
# tree stage's database it took setup at SS from -253 to -195 ps here.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 15 -allow_congestion -resistance_aware \
  -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $stage_dir global
write_corners $stage_dir global
report_transition_histogram $stage_dir/global.transition.rpt

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Slews first, with scan_en free so that the chain hops are covered. The
# flow limit of 170 ps holds here too (see the tree stage).
set flow_max_transition 170
set route_slew_margin   10
set_max_transition $flow_max_transition [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]

# Each call of global_route sets its own round limit (50 when none is
# given) and stops on overflow unless allowed, so the incremental calls
# repeat the settings of the full route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 15 -allow_congestion -resistance_aware \
  -congestion_report_file $stage_dir/congestion_design.rpt

# ----------------------------------------------------------------------
# Clock guides
# ----------------------------------------------------------------------

# After hold repair the design is routed globally again from the start.
# In that route a clock net from the west region to the flops between the
# data SRAMs went round the SRAMs' south end (55 um more, 231 ps of
# transition), and 230 flops were clocked 100 ps late. The clock nets'
# guides of this route are therefore kept, the cells on clock nets are held
# in place while the hold buffers are legalised, and the guides are put
# back after the last global route, so that the detailed router follows
# the clock routes that the repairs were made on.
set block [ord::get_db_block]
set clock_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set clock_guides [$net getName] $guides
}
puts "[dict size $clock_guides] clock nets' guides kept"

# SLVT is allowed for setup only, as at the tree stage. Only the worst
# endpoint is repaired here, without the last-gasp pass, which restores
# and retimes the whole design after each trial and ran for over ten minutes
# on these parasitics.
set route_setup_margin 5
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 0 -skip_last_gasp

# On the global routes the hold repair rerouted after every buffer and
# made no progress in four minutes, and on placement parasitics it
# repaired a clock tree that the routes had moved by 30 to 130 ps. The
# global routes' parasitics are therefore written out and read back over
# the placement estimate, so that only the nets that the repair changes
# are estimated again.
# The margin covers A1's 10 ps of hold uncertainty (the SDC has 5) and
# 1 ps of drift to the extracted routes
set route_hold_margin      6
set route_port_hold_margin 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -global_routing -spef_file $stage_dir/global.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/global_$corner.spef
}
write_corners $stage_dir hold_start

# With BUFx2 alone the repair reached the resizer's cap of 20% of the
# cells (RSZ-0060) at 5,709 buffers, so the HB delay cells are let in for
# hold. A stop at the cap leaves the rest to the ECO stage.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
if {[catch {repair_hold $route_hold_margin $route_port_hold_margin} message]} {
  puts "hold repair stopped: $message"
  catch {unset_pin_uncertainty [port_clock_pins]}
  set_case_analysis 0 [get_ports scan_en]
}
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# The hold buffers were placed without the router's callbacks, and an
# incremental route over them crashed (signal 11 in addDirtyNet), so the
# design is routed globally again from the start
set held_cells {}
dict for {name guides} $clock_guides {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
    }
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
global_route -congestion_iterations 15 -allow_congestion -resistance_aware \
  -congestion_report_file $stage_dir/congestion_timing.rpt

# This route moves long nets, and setup at SS fell from -23 to -168 ps
# (run 51), so setup is repaired once more on its parasitics. On run 50's
# routes this took -126.6 to -109.0 ps in 5.5 minutes.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 0 -skip_last_gasp -max_passes 4
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_route -start_incremental
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_iterations 15 -allow_congestion -resistance_aware \
  -congestion_report_file $stage_dir/congestion_final.rpt

dict for {name guides} $clock_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 congested to_term jumper
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

check_placement -verbose
estimate_parasitics -global_routing
report_stage $stage_dir repaired
write_corners $stage_dir repaired
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $stage_dir/repaired.clock.rpt
}
report_clock_spread $stage_dir/repaired.spread.rpt
report_hold_share $stage_dir/repaired.hold_share.rpt
report_transition_histogram $stage_dir/repaired.transition.rpt
write_db $stage_dir/global.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The kit's LEF gives no antenna rules and the platform no diode, so
# there is nothing to repair. The check is run to record that.
detailed_route -output_drc $stage_dir/route.drc -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/$::env(DESIGN).odb
