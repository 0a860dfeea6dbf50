# ----------------------------------------------------------------------
# split_nets.tcl
# Nets whose extracted transition repair_design leaves, split by a buffer
# ----------------------------------------------------------------------

# repair_design estimates the nets it visits again from the placement, so a
# net whose route detours far beyond its Steiner tree keeps its extracted
# slew unseen (41.6 fF on 46 um between pins, 572 ps, judged at 61 ps). Such
# nets are taken on the extracted figures, before repair_design runs. Each
# gets a buffer halfway between its driver and its loads, and both halves
# are routed again.
proc split_slow_nets {limit buffer_cell {buffer_name a1_split}} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / double([llength $loads])}]
      set y [expr {$y + $load_y / double([llength $loads])}]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set location [list [ord::dbu_to_microns [expr {round(($x + $driver_x) / 2)}]] \
                       [ord::dbu_to_microns [expr {round(($y + $driver_y) / 2)}]]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location $location \
      -buffer_name $buffer_name
    incr count
  }
  puts "$count nets over $limit ps split by a buffer"
  return $count
}
