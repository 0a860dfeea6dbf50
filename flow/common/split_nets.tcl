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
#
# The buffer drives the whole of the net's loads, so it is sized to the
# net's extracted capacitance: the smallest buffer whose own transition at
# that load stays within 80 ps, leaving the rest of the limit to the wire.
# The loads are read from the rise transition tables of the SS LVT Liberty
# (INVBUF, 40 ps at the input): BUFx4 reaches 80 ps at 25 fF, BUFx6f at 38,
# BUFx8 at 48, BUFx12f at 70 and BUFx16f at 88. A BUFx4 on every split left
# a scan enable net of 47 loads and 46.5 fF at 183.5 ps on the A1 slice.
set ::split_buffer_loads {
  BUFx4_ASAP7_75t_L   25.0
  BUFx6f_ASAP7_75t_L  38.0
  BUFx8_ASAP7_75t_L   48.0
  BUFx12f_ASAP7_75t_L 70.0
  BUFx16f_ASAP7_75t_L 88.0
}

# The largest extracted capacitance of a net over the loaded corners, in fF
proc split_net_load {net_name} {
  set net [get_nets $net_name]
  set load 0.0
  foreach scene [sta::scenes] {
    set load [expr {max($load, [$net capacitance $scene max] * 1e15)}]
  }
  return $load
}

proc split_buffer_for {load} {
  foreach {cell limit} $::split_buffer_loads {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

proc split_slow_nets {limit {buffer_name a1_split}} {
  set count 0
  set cells {}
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
    set buffer_cell [split_buffer_for [split_net_load [$net getName]]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location $location \
      -buffer_name $buffer_name
    dict incr cells $buffer_cell
    incr count
  }
  set sizes {}
  dict for {cell used} $cells {
    lappend sizes "$used $cell"
  }
  puts "$count nets over $limit ps split by a buffer ([join $sizes {, }])"
  return $count
}
