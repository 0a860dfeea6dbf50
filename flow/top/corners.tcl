# ----------------------------------------------------------------------
# corners.tcl
# SS and FF corners with the slice views
# ----------------------------------------------------------------------

define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
read_liberty -corner ss $::env(SLICE_LIB)
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
read_liberty -corner ff $::env(SLICE_LIB_FF)

# Worst slack by corner into the stage folder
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

# Views written with an ideal clock carry no insertion, and a pin's clock
# latency replaces the propagated arrival in OpenSTA instead of adding to
# it. Their insertion is therefore annotated on the leaf wire into each
# slice's clk pin. Views written with a propagated clock carry it in their
# arcs and take zero, which leaves the leaf wires as estimated.
proc apply_slice_insertion {insertion} {
  lassign $insertion ss ff
  if {$ss == 0 && $ff == 0} {
    return
  }
  foreach pin [get_pins u_slice_*/clk] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $pin -corner ss $ss
    set_assigned_delay -net -from $driver -to $pin -corner ff $ff
  }
}
