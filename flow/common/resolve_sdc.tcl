# ----------------------------------------------------------------------
# resolve_sdc.tcl
# One mode's constraints written out with their values
# ----------------------------------------------------------------------

source flow/common/checks.tcl

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# Parasitics go in ahead of the constraints, as sign-off reads them, so
# that the port delays name the same reference register
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_constraints $sdc
}

write_sdc -no_timestamp $::env(SDC_OUT)

# Slack that the plain timer must repeat on the written file
set figures [open $::env(FIGURES) w]
puts $figures [format "setup     %10.2f ps" [worst_slack -max]]
puts $figures [format "hold      %10.2f ps" [worst_slack -min]]
puts $figures [format "setup_tns %10.1f ps" [total_negative_slack -max]]
close $figures
puts [exec cat $::env(FIGURES)]
