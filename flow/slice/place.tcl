# ----------------------------------------------------------------------
# place.tcl
# Timing-driven placement and repair of the slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/read_libs.tcl
source flow/common/port_buffers.tcl
source flow/slice/settings.tcl

read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC)
check_constraints

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# LVT first. SLVT is let in only for the last setup repair.
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port gets its own buffer, so that the port sees one
# known driver or load in every placement. buffer_ports skips scan_en,
# which is under case analysis.
buffer_ports -inputs -outputs
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scan_en_pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer \
  -location [list [expr {[$scan_en_pin xMin] / double($dbu)}] 1.5]

# ----------------------------------------------------------------------
# Input register region
# ----------------------------------------------------------------------

# The S0 registers take the request bus straight from the west pins. Left
# to the placer they drift toward the queue and the east repeat pins, and
# the pin-to-register wire then eats the input's share of the cycle. A
# region along the west edge keeps them and their port buffers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set s0_width [expr {round($s0_region_width * $dbu)}]
set s0_region [odb::dbRegion_create $block s0_registers]
odb::dbBox_create $s0_region [$core xMin] [$core yMin] \
  [expr {[$core xMin] + $s0_width}] [$core yMax]
set s0_group [odb::dbGroup_create $s0_region s0_registers]
set s0_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {fwd[01]_*_reg} $name]} {
    $s0_group addInst $inst
    incr s0_count
  }
}
if {$s0_count == 0} {
  error "place.tcl: no S0 register found for the input region"
}
puts "input region: $s0_count S0 registers within $s0_region_width um of the west edge"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage $::env(STAGE_DIR) global

# The partial blockages have kept the spare room free during global
# placement. check_placement counts every fixed cell inside them as outside
# the rows (DPL-0004), so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------

# The forwarded outputs' buffers stayed beside their registers in the S0
# region, 70 um from the pins, and reached 640 ps behind the ECO's port
# buffers (run 45)
move_port_buffers 1.08

# ----------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------

# Transitions are repaired to A1's 180 ps, 28% under A0's limit, so that
# the A1 ECO finds them done. scan_en is constant in func mode, where repair
# skips it, so its buffer tree is built with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired with 20 ps in hand for the clock tree, which is still
# ideal here
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_macros
check_supplies
estimate_parasitics -placement

report_stage $::env(STAGE_DIR) place
set counts [cell_counts]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_share > $slvt_share_limit} {
  stop_flow [format "SLVT share %.1f %% over %d %%" $slvt_share $slvt_share_limit]
}
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
