# ----------------------------------------------------------------------
# a1_slice.tcl
# A1 hold and transition repair on the routed A0 slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/slice/settings.tcl
source flow/slice/tree_procs.tcl
source eco/a1_procs.tcl

# Corners
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(A1_SDC)
set_propagated_clock [all_clocks]

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# A0 layout
# ----------------------------------------------------------------------

# The final stage puts the fillers back
remove_fillers

# The A0 extraction is read over the placement estimate, so that only the
# nets that the repairs change are estimated again
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_stage $stage_dir a0
record_slack $stage_dir a0
report_transition_histogram $stage_dir/a0.transition.rpt

set layout [record_layout]
set nets   [record_nets]

# ----------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------

# The route stage's layer adjustment
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# To A1's 180 ps less 5%, with scan_en free so that the chain hops are
# covered
set slew_margin 5
set slew_target [expr {180 * (100 - $slew_margin) / 100.0}]
unset_case_analysis [get_ports scan_en]
buffer_slow_ports $slew_target BUFx4_ASAP7_75t_L
split_slow_nets $slew_target
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
record_slack $stage_dir transition

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# Mode by mode, with scan_en low (func and capture) and then high (shift).
# Left free, scan_en adds hold checks at the scan enable pins that no mode
# has. The HB delay cells serve the larger misses first. Port registers
# can keep too little setup slack for an HB cell, and get buffers in the
# second pass. The margin is small, because each ps of it adds hundreds
# of endpoints, and the next round repairs the drift of the routes.
set hold_margin 1
set setup_floor 5

# A BUFx2 in front of a register took 26 ps of setup at SS on run 45
set buffer_cost 30

foreach scan_case {0 1} {
  set_case_analysis $scan_case [get_ports scan_en]
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor} message]} {
    puts "hold repair stopped: $message"
  }
  mend_hold $hold_margin $setup_floor BUFx2_ASAP7_75t_L $buffer_cost 6
}
set_case_analysis 0 [get_ports scan_en]
report_stage $stage_dir repaired
record_slack $stage_dir repaired
report_transition_histogram $stage_dir/repaired.transition.rpt

# ----------------------------------------------------------------------
# Legal placement and global route
# ----------------------------------------------------------------------

legalize_changes $layout $nets
global_route -end_incremental -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt

# flow/common/eco_route.tcl routes this database in detail
write_db $::env(ECO_PLACED_DB)
