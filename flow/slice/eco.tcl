# ----------------------------------------------------------------------
# eco.tcl
# Hold and transition repair on the routed slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/slice/settings.tcl
source flow/slice/tree_procs.tcl
source flow/common/port_hold.tcl
source flow/common/split_nets.tcl
source flow/common/hold_trim.tcl

# Corners
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set block     [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

proc write_corners {dir name} {
  set corner_file [open $dir/$name.corners w]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
      puts $corner_file [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
    }
  }
  close $corner_file
  puts [exec cat $dir/$name.corners]
}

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
report_transition_histogram $stage_dir/routed.transition.rpt

# ----------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The resizer leaves nets on ports alone, so the forwarded outputs kept the
# routes across the slice from the S0 region (52 fF, 637 ps at
# fwd0_key[205]). A port whose net breaks the flow limit gets a buffer at its
# pin, and the wire behind it is left to repair_design, which does not yet
# buffer it (up to 640 ps at the port buffers' inputs after the ECO).
proc buffer_slow_ports {limit} {
  set block  [ord::get_db_block]
  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set count  0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set slew 0.0
    if {[$bterm getIoType] eq "OUTPUT"} {
      set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    } else {
      foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$slew <= $limit} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      insert_buffer -load_pins $port -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name port_buffer
    } else {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name port_buffer
    }
    incr count
  }
  puts "$count port nets over $limit ps buffered at their pins"
}

# Transitions to the flow's 170 ps, with the chains' hops included
set eco_slew_margin 5
set_max_transition 170 [current_design]
buffer_slow_ports 170
unset_case_analysis [get_ports scan_en]
split_slow_nets [expr {170 * (100 - $eco_slew_margin) / 100.0}] split
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]

# Hold is repaired mode by mode, with scan_en held low (func and capture)
# and then high (shift). Left free, as on the global routes, it adds hold
# checks at the scan enable pins that no mode has, and the repair stopped
# at one of them (-57.6 ps at u_miss.entry_bucket[3]_reg/SE). Every
# endpoint takes A1's 10 ps of uncertainty (5 over the SDC's) and 1 ps
# more, and the SRAM inputs and port registers 10 ps over that, as on the
# global routes.
set eco_hold_margin      6
set eco_port_hold_margin 10
set port_pins [port_clock_pins]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
foreach scan_case {0 1} {
  set_case_analysis $scan_case [get_ports scan_en]
  set_pin_hold_uncertainty $port_pins [expr {5 + $eco_port_hold_margin - $eco_hold_margin}]
  if {$scan_case == 0} {
    trim_hold_cells $eco_hold_margin
  }
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin} message]} {
    puts "hold repair stopped: $message"
  }
  unset_pin_uncertainty $port_pins
}
set_case_analysis 0 [get_ports scan_en]
repair_port_hold $eco_hold_margin 3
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

global_route -end_incremental -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt

# The detailed route runs in flow/common/eco_route.tcl, from this database
write_db $::env(ECO_PLACED_DB)
