# ----------------------------------------------------------------------
# a1_procs.tcl
# Repair, legalisation and slack procedures of the A1 ECO
# ----------------------------------------------------------------------

source flow/common/split_nets.tcl

# Worst setup and hold slack, setup TNS and failing endpoints by corner
proc record_slack {dir name} {
  set out [open $dir/$name.corners w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach delay {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
      puts $out [format "%-4s %-4s %10.1f ps" $corner $delay $slack]
    }
  }
  puts $out [format "%-9s %10.1f ps" "tns max" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "%-9s %10d" "fail max" [sta::endpoint_violation_count max]]
  puts $out [format "%-9s %10d" "fail min" [sta::endpoint_violation_count min]]
  close $out
  puts [exec cat $dir/$name.corners]
}

# Master, origin and orientation of every instance but the fillers
proc record_layout {} {
  set layout [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    dict set layout [$inst getName] [list $master {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $layout
}

# Pins of every net but the supplies
proc record_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The resizer leaves nets on ports alone. A port whose net breaks the
# limit gets a buffer at its pin, so that the wire behind it becomes an
# inner net that repair_design can mend.
proc buffer_slow_ports {limit buffer_cell} {
  set block [ord::get_db_block]
  set count 0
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
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
    }
    if {$slew <= $limit} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      insert_buffer -load_pins $port -buffer_cell $buffer_cell -location $location -buffer_name a1_port_buffer
    } else {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location $location \
        -buffer_name a1_port_buffer
    }
    incr count
  }
  puts "$count port nets over $limit ps buffered at their pins"
  return $count
}

# ----------------------------------------------------------------------
# Hold left by the resizer
# ----------------------------------------------------------------------

# repair_timing -hold leaves endpoints that sit on port nets, or whose
# setup slack it holds too small for its delay cell (RSZ-0064). Each round
# puts one delay cell in front of the failing loads of each net, at their
# centre, where every load keeps setup_floor ps of setup slack after the
# cell's delay_cost ps at SS. Cells are never tried and taken out again:
# three nets whose trial cell remove_buffers took out were left open in
# the routes, and the router did not report them.
proc mend_hold {margin setup_floor delay_cell delay_cost max_rounds} {
  set inserted 0
  set skipped [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # Path ends go stale at the next timing query, so the names come first
    set endpoints {}
    foreach corner {ss ff} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
      }
    }
    set loads [dict create]
    foreach name [lsort -unique $endpoints] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [dict exists $skipped $name]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup - $delay_cost < $setup_floor} {
        dict set skipped $name $setup
        continue
      }
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
    }
    if {![dict size $loads]} {
      break
    }

    dict for {net names} $loads {
      set x 0.0
      set y 0.0
      foreach name $names {
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
        set x [expr {$x + [ord::dbu_to_microns $pin_x]}]
        set y [expr {$y + [ord::dbu_to_microns $pin_y]}]
      }
      set count [llength $names]
      insert_buffer -load_pins [get_pins $names] -buffer_cell $delay_cell \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name a1_hold
      incr inserted
    }
    puts "mend_hold round $round: [dict size $loads] nets, $inserted delay cells in all"
  }
  dict for {name setup} $skipped {
    puts [format "mend_hold: %s left, setup slack %.1f ps" $name $setup]
  }
  puts "mend_hold: $inserted delay cells, [dict size $skipped] endpoints left for want of setup slack"
  return $inserted
}

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

# Cells that kept their master stay where they are, so only new and
# resized cells move. Every net on them, and every net whose pins changed,
# loses its wires and is routed again. Returns the changed instances.
#
# Where ::eco_full_bin_limit is set (the top's ECO, eco/a1_top.tcl), the
# bins that standing cells fill beyond it are blocked while the changed
# cells are legalised (block_full_bins, flow/top/legal_procs.tcl); the
# slice's ECO sets none.
proc legalize_changes {layout nets} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $layout $name] && [lindex [dict get $layout $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  set blockages {}
  if {[info exists ::eco_full_bin_limit]} {
    set blockages [block_full_bins $::eco_full_bin_limit]
  }
  detailed_placement
  # clear_blockages lives in flow/top/legal_procs.tcl, which only the
  # top's ECO sources
  if {[llength $blockages]} {
    clear_blockages $blockages
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
      dict set rerouted $name $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "[llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
  return $changed
}
