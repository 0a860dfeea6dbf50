# ----------------------------------------------------------------------
# global.tcl
# Global route and repair on the global routes
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/clocks.tcl
source flow/top/corners.tcl

read_db $::env(CTS_DB)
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
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_repair.rpt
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
# netlist as it is. The repair is bounded, because on a top that is far
# from closure it took longer than the routing. Setup is repaired by
# sizing, Vt and pin swaps in two passes, which adds no cell that could
# land on a slice. repair_timing does not repair hold here: with the HB
# cells and a cap of 2% of the cells, it had not finished its first pass
# over 2,319 endpoints after eight minutes.
if {$::env(ROUTE_REPAIR)} {
  set setup_margin 5
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::env(DONT_USE)
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_last_gasp \
    -repair_tns 10 -max_passes 2
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]

  # Without these options the incremental route runs the router's default
  # rounds and stops on overflow. It was still running after ten minutes.
  # Delay cells for hold inserted here (run 62) left the parasitics of the
  # global routes inconsistent (EST-0104 after GRT-0232), so hold is left
  # to the later stages.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations 8 -allow_congestion \
    -congestion_report_file $stage_dir/congestion_repair.rpt
}

check_placement -verbose
estimate_parasitics -global_routing
report_stage $stage_dir repaired
write_corners $stage_dir repaired
report_clock_arrival $stage_dir/repaired.arrival $slice_latency
write_db $stage_dir/$::env(DESIGN).odb
