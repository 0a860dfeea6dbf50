# ----------------------------------------------------------------------
# place.tcl
# Timing-driven placement and repair of the slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/read_libs.tcl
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

# Global placement leaves an output's buffer beside its register, 70 um
# from the pin, and the resizer never buffers a port net, so the forwarded
# outputs reached 640 ps. Each port buffer is moved beside its pin (or
# beside the SRAM that covers the pin), and the net from the register
# becomes an internal one that repair_design buffers.
set halo_dbu [expr {round(1.08 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                              [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x + [$master getWidth] > $left && $x < $right && $y + [$master getHeight] > $bottom && $y < $top} {
      if {$x - $left < $right - $x} {
        set x [expr {$left - [$master getWidth]}]
      } else {
        set x $right
      }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved_buffers
}
puts "$moved_buffers port buffers moved to their pins"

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
