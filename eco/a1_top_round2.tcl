# ----------------------------------------------------------------------
# a1_top_round2.tcl
# Second A1 round on the first round's routes, extracted again
# ----------------------------------------------------------------------

# The first round (eco/a1_top.tcl) judges every net on A0's extraction.
# The nets that its route lays again can come out slower: on run 117, 42
# nets stood over A1's 180 ps at SS on the final extraction (273.9 ps at
# worst), most of them nets whose driver the first round had resized and
# whose wire its route had laid anew, and hold missed A1's margin by
# 0.6 ps at FF. This round reads the first round's routes with their own
# extraction (flow/common/extract.tcl, START_SPEF) and splits what is
# still over the limit, with no resizing, since a split halves the wire
# that the route may lengthen. Hold is then repaired as in the first
# round, and only the changed cells are legalised and their nets routed
# again.

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/corners.tcl
source flow/slice/tree_procs.tcl
source eco/a1_procs.tcl
source flow/top/legal_procs.tcl
# As in the first round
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
# First round's layout
# ----------------------------------------------------------------------

remove_fillers
estimate_parasitics -placement
read_spef -corner ss $::env(START_SPEF)
read_spef -corner ff $::env(START_SPEF)
report_stage $stage_dir round1
record_slack $stage_dir round1
report_transition_histogram $stage_dir/round1.transition.rpt

set layout [record_layout]
set nets   [record_nets]

# ----------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.2
set slew_margin 5
set slew_target [expr {180 * (100 - $slew_margin) / 100.0}]
unset_case_analysis [get_ports scan_en]
buffer_slow_ports $slew_target BUFx4_ASAP7_75t_L
split_slow_nets $slew_target
set_case_analysis 0 [get_ports scan_en]
record_slack $stage_dir transition

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# The first round's repairs, margins and costs (eco/a1_top.tcl, Hold)
set hold_margin 1
set setup_floor 5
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

# As in the first round: a plain global route of the nets without wires
legalize_changes $layout $nets
global_route -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt

# flow/common/eco_route.tcl routes this database in detail
write_db $::env(ECO_PLACED_DB)
