# ----------------------------------------------------------------------
# port_hold.tcl
# Delay cells for hold on paths from input ports
# ----------------------------------------------------------------------

# repair_timing -hold leaves the paths that start at an input port: on the
# routed slice it added 42 buffers for 913 endpoints and left fill_data
# into fill_out_data at -54.7 ps. Each endpoint on such a path that misses
# hold by the margin gets a delay cell at its pin, one cell a round, where
# setup at SS can take the cell's delay.
#
# Each cell is placed at the register it delays. insert_buffer otherwise
# put it beside the port's input buffer, where the delay cell drove the
# whole port net: in the first start of run 63 the input-port paths into
# fwd1_key and fwd1_hash had 290 ps of cell and 190 ps of wire behind it
# (setup -541 ps at SS). The cells' hold gain and setup cost are the
# Liberty delays at 0.72 fF and 10 ps of input slew, at FF less 5% and at
# SS plus 5% and 4 ps of wire, measured from the kit's INVBUF libraries.
# Use: repair_port_hold MARGIN_PS ROUNDS
proc repair_port_hold {margin rounds} {
  # cell, hold gain at FF, setup cost at SS (ps)
  set cells {
    HB1xp67_ASAP7_75t_L 11.5 27.0
    HB2xp67_ASAP7_75t_L 17.0 38.0
    HB3xp67_ASAP7_75t_L 23.0 50.0
    HB4xp67_ASAP7_75t_L 30.0 63.0
  }
  set setup_reserve 10.0
  set total 0
  set short 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Path ends lose their data once timing is updated, so their figures
    # are read before any pin's setup slack
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      # A top-level port's pin has no instance in its name
      if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
        continue
      }
      lappend candidates [get_full_name [get_property $path endpoint]] \
        [expr {$margin - [get_property $path slack]}]
    }
    set pins {}
    set short 0
    foreach {name need} $candidates {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "" || $setup eq "INF"} {
        continue
      }
      # The smallest cell that covers the need, else the largest; none
      # where setup cannot take even the smallest
      set chosen ""
      foreach {cell gain cost} $cells {
        if {$setup < $cost + $setup_reserve} {
          break
        }
        set chosen $cell
        if {$gain >= $need} {
          break
        }
      }
      if {$chosen eq ""} {
        incr short
        continue
      }
      lappend pins $name $chosen
    }
    if {![llength $pins]} {
      break
    }
    foreach {name cell} $pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
      insert_buffer -load_pins [get_pins $name] -buffer_cell $cell -buffer_name port_hold \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
      incr total
    }
    puts "repair_port_hold round [expr {$round + 1}]: [expr {[llength $pins] / 2}] delay cells"
  }
  puts "$total delay cells on hold paths from input ports, $short endpoints left for want of setup slack"
}
