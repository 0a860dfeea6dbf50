# ----------------------------------------------------------------------
# tree_procs.tcl
# Clock spread, hold repair and transition procedures
# ----------------------------------------------------------------------

# Flop clock pins by their nearest clock gate, with clones counted
# under the gate that they copy. Free-running flops go under "ungated".
proc clock_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups sram "[$inst getName]/clk"
      continue
    }
    if {![string match SDF* $master]} {
      continue
    }
    set driver $inst
    set term CLK
    set group ungated
    while {1} {
      set iterm [$driver findITerm $term]
      if {$iterm eq "NULL"} {
        break
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        break
      }
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      set driver $next
      set next_master [[$driver getMaster] getName]
      if {[string match ICG* $next_master]} {
        regsub {_clone\d+$} [$driver getName] {} group
        break
      }
      set term A
    }
    dict lappend groups $group "[$inst getName]/CLK"
  }
  return $groups
}

proc percentile {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

# Late arrival is the worst over both corners (SS) and early arrival the
# best (FF), because one session holds both
proc report_clock_spread {file_name} {
  set groups [clock_groups]
  set out [open $file_name w]
  set all_late {}
  set all_early {}
  puts $out [format "%-40s %5s   %-31s   %-31s" "" "" "SS late arrival (ps)" "FF early arrival (ps)"]
  puts $out [format "%-40s %5s   %7s %7s %7s %7s   %7s %7s %7s %7s" group pins \
    min p5 p95 max min p5 p95 max]
  set names [lsort [dict keys $groups]]
  foreach name [concat ungated sram [lsearch -all -inline -not -regexp $names {^(ungated|sram)$}]] {
    if {![dict exists $groups $name]} {
      continue
    }
    set late {}
    set early {}
    foreach pin [dict get $groups $name] {
      set object [get_pins $pin]
      lappend late [get_property $object arrival_max_rise]
      lappend early [get_property $object arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    lappend all_late {*}$late
    lappend all_early {*}$early
    puts $out [format "%-40s %5d   %7.1f %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f %7.1f" \
      $name [llength $late] \
      [lindex $late 0] [percentile $late 0.05] [percentile $late 0.95] [lindex $late end] \
      [lindex $early 0] [percentile $early 0.05] [percentile $early 0.95] [lindex $early end]]
  }
  set all_late [lsort -real $all_late]
  set all_early [lsort -real $all_early]
  puts $out [format "%-40s %5d   %7.1f %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f %7.1f" \
    all [llength $all_late] \
    [lindex $all_late 0] [percentile $all_late 0.05] [percentile $all_late 0.95] [lindex $all_late end] \
    [lindex $all_early 0] [percentile $all_early 0.05] [percentile $all_early 0.95] [lindex $all_early end]]
  puts $out [format "spread, all clock pins: SS %.1f ps, FF %.1f ps" \
    [expr {[lindex $all_late end] - [lindex $all_late 0]}] \
    [expr {[lindex $all_early end] - [lindex $all_early 0]}]]
  close $out
  puts [exec cat $file_name]
}

# Hold buffers carry the resizer's hold prefix. Their area is given as a
# share of the standard cell area, macros and taps aside.
proc report_hold_share {file_name} {
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set out [open $file_name w]
  puts $out [format "%-22s %10d" "hold buffers" $hold_count]
  puts $out [format "%-22s %10.1f um2" "hold buffer area" $hold_area]
  puts $out [format "%-22s %10.1f um2" "standard cell area" $cell_area]
  puts $out [format "%-22s %10.1f %%" "hold buffer share" [expr {100.0 * $hold_area / $cell_area}]]
  close $out
  puts [exec cat $file_name]
}

# Signal net transitions against the A1 limits, worst over both corners
proc report_transition_histogram {file_name} {
  set bins {100 150 170 180 250}
  set counts [dict create]
  foreach bin $bins {
    dict set counts $bin 0
  }
  set worst 0.0
  set worst_pin ""
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_worst 0.0
    set net_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew > $net_worst} {
          set net_worst $slew
          set net_pin [get_full_name $pin]
        }
      }
    }
    if {$net_pin eq ""} {
      continue
    }
    incr nets
    foreach bin $bins {
      if {$net_worst > $bin} {
        dict incr counts $bin
      }
    }
    if {$net_worst > $worst} {
      set worst $net_worst
      set worst_pin $net_pin
    }
  }
  set out [open $file_name w]
  puts $out [format "%-30s %8d" "signal nets" $nets]
  foreach bin $bins {
    puts $out [format "%-30s %8d" "nets above $bin ps" [dict get $counts $bin]]
  }
  puts $out [format "%-30s %8.1f ps at %s" "worst transition" $worst $worst_pin]
  close $out
  puts [exec cat $file_name]
}

# Clock pins of the SRAMs and of every register that an input port feeds
proc port_clock_pins {} {
  set skip {clk reset scan_en test_mode scan_in* slice_id*}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $endpoint direction] ne "input"} {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $endpoint]]/CLK"]
    if {$clock_pin ne ""} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/clk"
    }
  }
  return [get_pins [lsort -unique $pins]]
}

# A clock uncertainty set on pins replaces the clock's own there, for setup
# as for hold, so a hold figure alone left those pins' setup checks
# without the SDC's 27 ps. The hold repairs then took 269 of the 323
# endpoints that miss setup on run 86's routes for passing, and put delay
# cells on them (fill_data[203] into its register, -25.4 ps at SS behind an
# HB4xp67). The SDC's setup figure is set on the pins with the hold figure,
# and the total negative setup slack of each corner must stay as it was.
# Use: set_pin_hold_uncertainty PINS HOLD_PS, and unset_pin_uncertainty PINS
set ::sdc_setup_uncertainty 27
proc total_setup_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    lappend slacks [sta::time_sta_ui [sta::total_negative_slack_scene $scene max]]
  }
  return $slacks
}
proc set_pin_hold_uncertainty {pins hold} {
  set before [total_setup_slacks]
  set_clock_uncertainty -setup $::sdc_setup_uncertainty $pins
  set_clock_uncertainty -hold $hold $pins
  foreach was $before now [total_setup_slacks] {
    if {abs($was - $now) > 0.05} {
      error [format "set_pin_hold_uncertainty: total setup slack moved from %.1f to %.1f ps;\
 the SDC's setup uncertainty is not %s ps" $was $now $::sdc_setup_uncertainty]
    }
  }
}
proc unset_pin_uncertainty {pins} {
  unset_clock_uncertainty -setup $pins
  unset_clock_uncertainty -hold $pins
}

# Hold is repaired with scan_en free, so that the chain hops get their
# buffers too. A first pass takes every endpoint to a small margin. The
# second gives the SRAM inputs and port registers extra hold uncertainty,
# which covers A1's extra 5 ps there and the drift to routed parasitics,
# and is taken off again afterwards.
proc repair_hold {margin port_margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin

  set pins [port_clock_pins]
  puts "[llength $pins] clock pins at SRAMs and port registers take $port_margin ps more hold"
  set_pin_hold_uncertainty $pins [expr {5 + $port_margin - $margin}]
  repair_timing -hold -hold_margin $margin
  unset_pin_uncertainty $pins
  set_case_analysis 0 [get_ports scan_en]
}
