# ----------------------------------------------------------------------
# eco.tcl
# Transition, setup and hold repair on the routed top
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/corners.tcl
source flow/common/port_hold.tcl
source flow/common/split_nets.tcl

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
apply_slice_insertion $::env(SLICE_INSERTION)

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -signal -layers {M4 M5}
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block     [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# The routes' extraction, made in a session of its own, is read over the
# placement estimate, so that only the nets that the repairs change are
# estimated again
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
report_stage $stage_dir routed
write_corners $stage_dir routed

# ----------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Transitions to the flow's 170 ps, with scan_en and test_mode free so
# that the chains and both trees are covered. The global route stage
# repairs on global routes only, and run 88 kept 19 pins over sign-off's
# 250 ps at SS on its detailed routes (up to 345.5 ps at a repeater), on
# nets whose routes detour beyond their estimate. Those are taken on the
# extracted figures and split first (flow/common/split_nets.tcl), since
# repair_design estimates the nets that it visits from the placement.
set eco_slew_margin 5
set_max_transition 170 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
split_slow_nets [expr {170 * (100 - $eco_slew_margin) / 100.0}] split
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis [expr {$::env(FSC_MODE) eq "func" ? 0 : 1}] [get_ports test_mode]
report_stage $stage_dir designed
write_corners $stage_dir designed

# Setup by sizing, Vt and pin swaps, as on the global routes: it adds no
# cell, and a resized cell keeps its place unless it no longer fits.
# repair_timing -setup does not look at hold, and its Vt swap takes the HB
# delay cells for buffers: on run 87's routes it turned 171 of them into
# SLVT buffers, most on the lookup ports' paths into the port registers,
# and hold at SS fell from +18.5 to -48.3 ps, which the hold repair then
# took back only to -11.3 ps for want of setup slack. The delay cells, the
# hold buffers and the cells on every path within eco_hold_guard ps of its
# hold limit, at either corner, are therefore kept out of the setup repair.
set eco_setup_margin 5
set eco_hold_guard   10
proc hold_critical_cells {guard} {
  set cells [dict create]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $guard \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $cells]
}
set guarded [concat [get_cells -quiet -filter "ref_name =~ HB*" *] [get_cells -quiet hold*]]
set critical [hold_critical_cells $eco_hold_guard]
if {[llength $critical]} {
  set guarded [concat $guarded [get_cells $critical]]
}
puts "[llength $guarded] delay cells, hold buffers and cells on paths within $eco_hold_guard ps of hold\
 kept out of the setup repair"
set_dont_touch $guarded
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_last_gasp \
  -skip_buffer_removal -repair_tns 10 -max_passes 2
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_touch $guarded
report_stage $stage_dir sized
write_corners $stage_dir sized

# Hold mode by mode, with scan_en held low (func and capture) and then high
# (shift), since left free it adds hold checks at the scan enable pins that
# no mode has. The HB delay cells are let in, as at the tree stage, and no
# repair takes setup slack below zero. Paths from input ports, which
# repair_timing leaves, get a delay cell at their register's pin where
# setup allows (flow/common/port_hold.tcl).
set eco_hold_margin         5
set eco_hold_buffer_percent 10
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
foreach scan_case {0 1} {
  set_case_analysis $scan_case [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
                -max_buffer_percent $eco_hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
  }
}
repair_port_hold $eco_hold_margin 3
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
report_stage $stage_dir repaired
write_corners $stage_dir repaired

# ----------------------------------------------------------------------
# Legal placement and routing
# ----------------------------------------------------------------------

# Only new and resized cells move. Every net on them loses its wires and
# is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
# New cells that landed on a slice are moved out across the edge that
# their net runs along, as at the tree and global route stages, and the
# bins that standing cells fill beyond 85% are blocked while the new and
# resized cells are legalised (flow/top/legal_procs.tcl)
set ::block $block
source flow/top/legal_procs.tcl
clear_slices
set full_bins [block_full_bins 0.85]
detailed_placement
clear_blockages $full_bins
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "[llength $changed] new or resized cells, [dict size $rerouted] nets routed again"

# The nets without wires, and only those, are routed globally around the
# wires that stay. The incremental global route (-start_incremental and
# -end_incremental) sent 36 of run 97's 982 nets around the west strip,
# with guides up to 335 um beyond their pins, and the detailed route
# followed them: 37 nets of 50 to 165 fF and -1,771 ps of setup at SS on
# a clean route. On the same database this route left none more than
# 32 um beyond its pins, with an overflow of 256 for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt

# The detailed route runs in flow/common/eco_route.tcl, from this database
write_db $::env(ECO_PLACED_DB)
