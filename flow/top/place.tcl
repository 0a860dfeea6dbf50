# ----------------------------------------------------------------------
# place.tcl
# Placement, placed timing and first global route
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/top/constraint_checks.tcl
source flow/common/reports.tcl
source flow/common/port_buffers.tcl
source flow/top/output_buffers.tcl

read_db $::env(FLOORPLAN_DB)
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_constraints $::env(SDC)
check_top_constraints

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M2-M7

# The strips' long nets run on M4 across and M5 along the strips, where
# R is about 20 ohm/um against the platform's 32, so wires are estimated
# on those two layers by direction
set_wire_rc -signal -layers {M4 M5}

# LVT first. SLVT is let in only for the last setup repair.
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set stage_dir $::env(STAGE_DIR)
set picture_dir [file normalize $stage_dir/../pictures]
file mkdir $picture_dir

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set density 0.55

# Every switching input gets a buffer, so that the port registers' nets
# can take hold repair and every input port meets a buffer. buffer_ports
# skips the clock and the inputs under case analysis.
buffer_ports -inputs

# Outputs come from registers, except the handshake outputs and the APB
# read data and error, which pass the reset gates. Each of those gets a
# buffer of its own, so that every output port meets a buffer or a
# register; move_port_buffers then puts it beside its pin.
buffer_gate_outputs BUFx2_ASAP7_75t_L

# A quadratic start gives the south pins and the unit registers their
# first positions
global_placement -skip_io -skip_nesterov_place -density $density

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 2.0

source flow/top/units.tcl
global_placement -timing_driven -skip_initial_place -density $density
release_port_registers
report_units
move_port_buffers 1.0

estimate_parasitics -placement
report_stage $stage_dir global

# ----------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------

# Tie cell per load
# Synthesis leaves one tie cell of each kind, whose nets span the die to
# every slice's slice_id and unused inputs and break the transition
# limit, and repair_design does not buffer tie nets.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
estimate_parasitics -placement

# scan_en is constant in every mode, so repair would skip it. Its case is
# lifted while the buffer tree to every scan flop is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair works on the worst tenth of the failing endpoints, which
# keeps each pass within minutes at this size
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 10 -max_passes 4

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 10 -max_passes 4

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage $stage_dir place
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt

check_macros
check_supplies
write_db $stage_dir/fsc_top.odb

# ----------------------------------------------------------------------
# First global route for congestion
# ----------------------------------------------------------------------

# The router writes no report when nothing overflows, so an old one is
# removed first
file delete -force $stage_dir/congestion.rpt
set_global_routing_layer_adjustment M2-M7 0.2
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $stage_dir/congestion.rpt

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# Cells without the layers, then the congestion map over the layout
save_image -resolution 0.5 -display_option {Layers/* false} $picture_dir/fsc_top_place.png
save_image -resolution 0.5 -display_option {{Heat Maps/Routing Congestion} true} \
  $picture_dir/fsc_top_congestion.png
