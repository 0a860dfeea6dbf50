# ----------------------------------------------------------------------
# hold_swap.tcl
# Hold mends by a slower master where setup cannot take a new cell
# ----------------------------------------------------------------------

# Not called by the flow. Commit 3b68f36 calls it in the A1 top's second
# round after mend_hold, with at most 30 swaps (runs/top_a1_run121.rst).

# The ECOs' hold repairs (repair_port_hold, mend_hold) leave an endpoint
# whose setup slack cannot take a new cell's cost (27 to 30 ps at SS).
# Such an endpoint can still gain a few ps of hold from a slower master in
# place of a cell already on its path, for about twice that in setup at
# SS:
#   a buffer      BUFx2 to the smallest delay cell HB1xp67
#   a delay cell  HBnxp67 to HB(n+1)xp67
#   an SLVT cell  to its LVT twin
# These swaps keep the cell's pins and function; the larger footprints
# are legalised with the other changed cells.
#
# swap_hold_master MARGIN SETUP_FLOOR ROUNDS ?LIMIT?: for each endpoint
# whose hold slack lies under MARGIN at either corner, worst first, every
# candidate on its worst
# min path is tried in turn. Of the trials that keep the worst setup
# slack through the cell at or above SETUP_FLOOR, the one that brings the
# endpoint to MARGIN with the most setup slack left is kept, else the one
# that gains the most hold; every other trial is undone. An endpoint is taken again in the next
# round while it stays under MARGIN. No swap is made beyond LIMIT in all
# (none by default). Cells on clock nets, sequential cells and macros are
# never candidates. Returns the number of swaps.

proc hold_swap_master {name} {
  if {[regexp {^BUFx2_ASAP7_75t_L$} $name]} {
    return HB1xp67_ASAP7_75t_L
  }
  if {[regexp {^HB([123])xp67_ASAP7_75t_L$} $name -> size]} {
    return HB[expr {$size + 1}]xp67_ASAP7_75t_L
  }
  if {[regexp {^((?:BUF|INV|HB)[^_]*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  return ""
}

# Worst hold slack (ps) at an endpoint pin over both corners
proc hold_swap_slack {pin} {
  set worst ""
  foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc swap_hold_master {margin setup_floor rounds {limit ""}} {
  set db    [ord::get_db]
  set swaps 0
  set left  [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Path ends go stale at the next timing query, so the names and
    # slacks come first; the worst endpoint is taken first
    set worst_of [dict create]
    foreach corner {ss ff} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst_of $name] || $slack < [dict get $worst_of $name]} {
          dict set worst_of $name $slack
        }
      }
    }
    set endpoints {}
    foreach {name slack} $worst_of {
      lappend endpoints [list $name $slack]
    }
    set round_swaps 0
    foreach entry [lsort -real -index 1 $endpoints] {
      set name [lindex $entry 0]
      if {$limit ne "" && $swaps >= $limit} {
        dict set left $name [lindex $entry 1]
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set before [hold_swap_slack $pin]
      if {$before eq "" || $before >= $margin} {
        continue
      }
      # Candidates on the worst min path, by instance name
      set candidates {}
      foreach corner {ss ff} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1] {
          foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
              continue
            }
            set inst [sta::sta_to_db_inst [$point_pin instance]]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
              continue
            }
            set net [[sta::sta_to_db_pin $point_pin] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
              continue
            }
            if {[hold_swap_master [$master getName]] ne ""} {
              lappend candidates [$inst getName]
            }
          }
        }
      }
      set best ""
      set best_slack $before
      set best_setup ""
      foreach inst_name [lsort -unique $candidates] {
        set inst [[ord::get_db_block] findInst $inst_name]
        set old [$inst getMaster]
        set new [$db findMaster [hold_swap_master [$old getName]]]
        if {$new eq "NULL"} {
          continue
        }
        $inst swapMaster $new
        set after [hold_swap_slack $pin]
        set setup ""
        foreach out [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
          set slack [get_property $out slack_max]
          if {$slack ne "INF" && ($setup eq "" || $slack < $setup)} {
            set setup $slack
          }
        }
        $inst swapMaster $old
        # A cell with no constrained path through it has no setup to lose
        if {$setup eq ""} {
          set setup 1e9
        }
        if {$setup < $setup_floor || $after <= $before} {
          continue
        }
        # A trial that reaches the margin beats one that does not; among
        # those that reach it, the most setup slack left wins
        if {$best eq ""
            || ($after >= $margin && ($best_slack < $margin || $setup > $best_setup))
            || ($after < $margin && $best_slack < $margin && $after > $best_slack)} {
          set best $inst_name
          set best_slack $after
          set best_setup $setup
        }
      }
      if {$best eq ""} {
        dict set left $name $before
        continue
      }
      set inst [[ord::get_db_block] findInst $best]
      set from [[$inst getMaster] getName]
      set to   [hold_swap_master $from]
      $inst swapMaster [$db findMaster $to]
      dict unset left $name
      puts [format "swap_hold_master: %s %s -> %s, hold at %s %.1f -> %.1f ps, setup %.1f ps" \
              $best $from $to $name $before $best_slack $best_setup]
      incr swaps
      incr round_swaps
    }
    puts "swap_hold_master round $round: $round_swaps swaps"
    if {!$round_swaps || ($limit ne "" && $swaps >= $limit)} {
      break
    }
  }
  dict for {name slack} $left {
    puts [format "swap_hold_master: %s left at %.1f ps" $name $slack]
  }
  puts "swap_hold_master: $swaps swaps, [dict size $left] endpoints left under $margin ps"
  return $swaps
}
