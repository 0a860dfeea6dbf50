# ----------------------------------------------------------------------
# a1_top.tcl
# A1 hold and transition repair on the routed A0 top
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/corners.tcl
source flow/slice/tree_procs.tcl
source eco/a1_procs.tcl
source eco/a1_sizing.tcl
# Bins over 70% full are blocked while the changed cells are legalised
# (legalize_changes, eco/a1_procs.tcl). At 85%, 53 split buffers went into
# request register 1's block in the west strip (x 19 to 25 um, y 233 to
# 287 um), where 8 of the box's bins were blocked and 30 stand over 70%,
# and the detailed route left markers there that did not converge.
source flow/top/legal_procs.tcl
set ::eco_full_bin_limit 0.70

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(A1_SDC)
set_propagated_clock [all_clocks]
apply_slice_insertion $::env(SLICE_INSERTION)

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M4 M5}
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# A0 layout
# ----------------------------------------------------------------------

# The final stage puts the fillers back
remove_fillers

# The A0 extraction is read over the placement estimate, so that only the
# nets that the repairs change are estimated again. The slices are timed
# by the A1 slice's views.
estimate_parasitics -placement
read_spef -corner ss $::env(START_SPEF_SS)
read_spef -corner ff $::env(START_SPEF_FF)
report_stage $stage_dir a0
record_slack $stage_dir a0
report_transition_histogram $stage_dir/a0.transition.rpt

set layout [record_layout]
set nets   [record_nets]

# ----------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------

# The global route stage's layer adjustment
set_global_routing_layer_adjustment M2-M7 0.2

# To A1's 180 ps less 5%, with scan_en free so that the chains are covered
set slew_margin 5
set slew_target [expr {180 * (100 - $slew_margin) / 100.0}]
unset_case_analysis [get_ports scan_en]
# A resized cell leaves the resizer's parasitics stale (EST-0104 at the
# next insert_buffer), so they are estimated and A0's extraction is read
# again before any buffer goes in; the resized nets keep their wires.
if {[size_slow_drivers $slew_target 6]} {
  estimate_parasitics -placement
  read_spef -corner ss $::env(START_SPEF_SS)
  read_spef -corner ff $::env(START_SPEF_FF)
}
buffer_slow_ports $slew_target BUFx4_ASAP7_75t_L
split_slow_nets $slew_target
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
record_slack $stage_dir transition

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# As in the slice: mode by mode, HB delay cells first and buffers for the
# endpoints with little setup slack, then delay cells in front of the
# loads that the resizer leaves, such as those on input port nets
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
# The nets without wires, and only those, are routed globally around the
# wires that stay. The incremental global route (-start_incremental and
# -end_incremental) sent 36 of run 97's 982 nets around the west strip,
# with guides up to 335 um beyond their pins, and the detailed route
# followed them: 37 nets of 50 to 165 fF and -1,771 ps of setup at SS on
# a clean route. On the same database this route left none more than
# 32 um beyond its pins, with an overflow of 256 for the detailed router.
global_route -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt

# flow/common/eco_route.tcl routes this database in detail
write_db $::env(ECO_PLACED_DB)
