# ----------------------------------------------------------------------
# check_pin_uncertainty.tcl
# set_pin_hold_uncertainty on a routed slice, with a case file read after
# the procedures (CHECK_CASE), as the slice's hold repairs use it
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/tree_procs.tcl
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(DESIGN_SPEF)
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set pins [port_clock_pins]
set_pin_hold_uncertainty $pins 9
unset_pin_uncertainty $pins
set kept {}
foreach slack [total_setup_slacks] {
  lappend kept [format %.1f $slack]
}
puts "check_pin_uncertainty: [llength $pins] clock pins, total negative setup slack kept at [join $kept {, }] ps (ss, ff)"
