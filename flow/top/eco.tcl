# ----------------------------------------------------------------------
# eco.tcl
# Hold and transition repair on the routed top
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/corners.tcl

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

global_route -start_incremental

# Transitions to the flow's 170 ps, with scan_en free so that the chains
# are covered
set eco_slew_margin 5
set_max_transition 170 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin

# Hold mode by mode, with scan_en held low (func and capture) and then high
# (shift), since left free it adds hold checks at the scan enable pins that
# no mode has. The HB delay cells are let in, as at the tree stage.
set eco_hold_margin         5
set eco_hold_buffer_percent 20
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
foreach scan_case {0 1} {
  set_case_analysis $scan_case [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
  }
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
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
detailed_placement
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

global_route -end_incremental -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt

# The detailed route runs in flow/common/eco_route.tcl, from this database
write_db $::env(ECO_PLACED_DB)
