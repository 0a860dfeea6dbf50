# ----------------------------------------------------------------------
# port_hold.tcl
# Delay cells for hold on paths from input ports
# ----------------------------------------------------------------------

# repair_timing -hold leaves the paths that start at an input port: on the
# routed slice it added 42 buffers for 913 endpoints and left fill_data
# into fill_out_data at -54.7 ps. Each endpoint on such a path that misses
# hold by the margin gets a delay cell at its pin, where setup can take
# the delay, one cell a round. Use: repair_port_hold MARGIN_PS ROUNDS
proc repair_port_hold {margin rounds} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set setup_reserve 10.0
  set total 0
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
    foreach {name need} $candidates {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $need + $setup_reserve} {
        continue
      }
      # The smallest cell that covers the need, else the largest
      set cell [lindex $cells end]
      foreach {candidate delay} {HB1xp67_ASAP7_75t_L 20 HB2xp67_ASAP7_75t_L 35 HB3xp67_ASAP7_75t_L 50} {
        if {$need <= $delay} {
          set cell $candidate
          break
        }
      }
      lappend pins $name $cell
    }
    if {![llength $pins]} {
      break
    }
    foreach {pin cell} $pins {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name port_hold
      incr total
    }
  }
  puts "$total delay cells on hold paths from input ports"
}
