# ----------------------------------------------------------------------
# readback_sdc.tcl
# Written SDC read back in a plain timer
# ----------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# Any message while a file is read counts as a fault. The redirect is
# opened by hand, because with_output_to_variable drops the errors of
# its body.
foreach sdc $::env(SDC_FILES) {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts $messages
    puts "FAIL read $sdc: $error"
    exit 1
  }
  if {[string trim $messages] ne ""} {
    puts $messages
    puts "FAIL read $sdc: messages while reading"
    exit 1
  }
  puts "PASS read $sdc"
}

# ----------------------------------------------------------------------
# Figures against the writing session
# ----------------------------------------------------------------------

set expected {}
set figure_file [open $::env(FIGURES)]
foreach line [split [read $figure_file] \n] {
  if {[llength $line] == 3} {
    dict set expected [lindex $line 0] [lindex $line 1]
  }
}
close $figure_file
if {[dict size $expected] != 3} {
  puts "FAIL figures: $::env(FIGURES) holds [dict size $expected] of 3 figures"
  exit 1
}

set measured [dict create setup [worst_slack -max] hold [worst_slack -min] \
  setup_tns [total_negative_slack -max]]
set status 0
dict for {name value} $measured {
  set written [dict get $expected $name]
  set verdict [expr {abs($value - $written) <= 0.1 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s %-9s %10.2f ps, written with %10.2f ps" $verdict $name $value $written]
}
exit $status
