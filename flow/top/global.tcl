# ----------------------------------------------------------------------
# global.tcl
# Global route and repair on the global routes
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/clocks.tcl
source flow/top/corners.tcl
source flow/common/port_hold.tcl

read_db $::env(CTS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
apply_slice_insertion $::env(SLICE_INSERTION)

# Signals on M2 to M7, with M1 for pin access only. M8 and M9 carry the
# power grid alone. Clock nets that drive buffers and gates (the trunk,
# the feeds and the trees' upper levels) take M6 and M7, whose resistance
# is a third of M2's and M3's. Nets into flops and slice pins stay on the
# signal layers. The detailed router takes its layers from here too.
source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set flow_max_transition 170
set_max_transition $flow_max_transition [current_design]

set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Each extra round against overflow takes about a minute here, and the
# placed top kept an overflow of some 160 after ten of them, which the
# detailed router can absorb. The rounds are capped at eight. The router
# writes no report when nothing overflows, so old ones are removed first.
file delete -force {*}[glob -nocomplain $stage_dir/congestion*.rpt]
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_iterations 8 -allow_congestion -verbose \
  -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_stage $stage_dir global
write_corners $stage_dir global
set slice_latency [dict create ss [lindex $::env(SLICE_LATENCY) 0] ff [lindex $::env(SLICE_LATENCY) 1]]
report_clock_arrival $stage_dir/global.arrival $slice_latency

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# ROUTE_REPAIR=0 leaves the repair out and routes the tree stage's
# netlist as it is. Most of the repair is done here, on the global routes'
# parasitics, so that the routed top needs little: run 62 had no repair
# after the tree stage and kept 1,914 pins over 250 ps and -40.4 ps of hold
# at FF into the lookup pins' registers, and an A1 ECO on its routes then
# changed 5,598 cells, 4,281 of them for transitions.
#
# On the global routes' parasitics every repeater waits for the router's
# update of its nets, and repair_design had not passed its first tenth of
# 36,082 nets after 15 minutes, with or without an incremental route
# open. As in the slice's route stage, those parasitics are therefore
# written out and read back over the placement estimate, so that only the
# nets that the repairs make or change are estimated from placement. The
# whole design is routed globally again at the end, as the first route
# here was; the tree stage balanced the clock on such a route too.
#
# The new nets' placement estimate falls short of their routes, so the
# repair runs three times: after the first round 688 pins were still over
# 170 ps on the new global routes (up to 403 ps), against 2,484 before it.
# In run 72, repair_design in the second round left 32 pins over 170 ps,
# but the legal placement and new global route after it gave 280 (up to
# 293 ps at the collector's clock gate enables), and 57 pins ended over
# sign-off's 250 ps on the detailed routes; a third round repairs those on
# the routes that the second one left.
if {$::env(ROUTE_REPAIR)} {
  source flow/top/legal_procs.tcl
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing -spef_file $stage_dir/global_round$round.spef
    estimate_parasitics -placement
    foreach corner {ss ff} {
      read_spef -corner $corner $stage_dir/global_round${round}_$corner.spef
    }

    # Transitions to the flow's 170 ps with a margin for the detours of
    # the detailed routes, with scan_en and test_mode free so that the
    # chains and both trees are covered
    set slew_margin 10
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis [expr {$::env(FSC_MODE) eq "func" ? 0 : 1}] [get_ports test_mode]
    report_stage $stage_dir designed$round

    # Setup by sizing, Vt and pin swaps in two passes, which adds no cell
    # that could land on a slice and takes out no buffer. The Vt swap
    # takes the HB delay cells for buffers: in run 87, 589 of the hold
    # cells of earlier rounds ended as SLVT buffers (BUFx4), whose hold the
    # next round's hold repair had to make again. KEEP_HOLD_CELLS=1 keeps
    # the delay cells and hold buffers out of it; run 94 tried that and
    # ended its third round at -52.7 ps of setup and +6.2 ps of hold at FF,
    # against run 87's -37.0 and -0.2 ps, and is not the default.
    set setup_margin 5
    set hold_cells {}
    if {$::env(KEEP_HOLD_CELLS)} {
      set hold_cells [concat [get_cells -quiet -filter "ref_name =~ HB*" *] [get_cells -quiet hold*]]
      set_dont_touch $hold_cells
    }
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_last_gasp \
      -skip_buffer_removal -repair_tns 10 -max_passes 2
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    if {[llength $hold_cells]} {
      unset_dont_touch $hold_cells
    }

    # Hold at every endpoint with A1's extra 5 ps of uncertainty and 3 ps
    # for the drift to the extracted routes, scan_en free so that shift
    # paths are covered. repair_timing leaves most paths from input ports,
    # which then get a delay cell at their register's pin where setup
    # allows (flow/common/port_hold.tcl).
    set hold_margin 8
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    unset_case_analysis [get_ports scan_en]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10} message]} {
      puts "hold repair stopped: $message"
    }
    repair_port_hold $hold_margin 3
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]

    # New cells that landed on a slice or in the column channel are moved
    # out before legalisation, as at the tree stage
    clear_slices
    clear_column
    detailed_placement
    global_route -congestion_iterations 8 -allow_congestion -verbose \
      -congestion_report_file $stage_dir/congestion_round$round.rpt
    estimate_parasitics -global_routing
    report_stage $stage_dir round$round
    write_corners $stage_dir round$round
  }
}

check_placement -verbose
estimate_parasitics -global_routing
report_stage $stage_dir repaired
write_corners $stage_dir repaired
report_clock_arrival $stage_dir/repaired.arrival $slice_latency
write_db $stage_dir/$::env(DESIGN).odb
