# ----------------------------------------------------------------------
# constraint_checks.tcl
# Top constraint check allowing the slices' unstitched scan outputs
# ----------------------------------------------------------------------

# The slice ties scan_out low until its chains are stitched, so its view
# has no arc to that pin and the 48 top ports fed from it are
# unconstrained. Those ports alone are let through, and anything else
# that check_setup finds stops the flow.
proc check_top_constraints {} {
  tee -variable setup -quiet {check_setup -verbose}
  set allowed {}
  foreach pin [get_pins u_slice_*/scan_out*] {
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
      lappend allowed [get_full_name $port]
    }
  }
  set rest {}
  set skipped 0
  foreach line [split $setup "\n"] {
    set item [string trim $line]
    if {$item in $allowed} {
      incr skipped
    } elseif {$item ne "" && ![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $item]} {
      lappend rest $item
    }
  }
  puts "check_setup: $skipped slice scan outputs unconstrained until the chains are stitched"
  if {[llength $rest]} {
    puts $setup
    stop_flow "check_setup is not clean"
  }
}
