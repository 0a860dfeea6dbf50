# ----------------------------------------------------------------------
# clock_tree_report.tcl
# Insertion and port register skew of the top's core clock
# ----------------------------------------------------------------------

# One corner is read a session, so that no corner's latency mixes into
# another's
source flow/common/checks.tcl
source flow/top/clocks.tcl

set corner        $::env(CORNER)
set slice_latency $::env(SLICE_LATENCY)
set skew_limit    $::env(SKEW_LIMIT)

define_corners $corner
foreach lib [concat $::env(CORNER_LIBS) $::env(SLICE_LIB)] {
  read_liberty -corner $corner $lib
}
read_db $::env(DESIGN_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::env(FSC_MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics from the SPEF when one is given, else from the global routes
# when the database holds them, else from placement
source $::env(RC_SETTINGS)
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layers {M6 M7}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement"
}
puts "[file tail $::env(DESIGN_DB)], parasitics from $source"

# A top flop without a propagated clock, or a port register further than
# SKEW_LIMIT from the mean of the top flops, fails the report
set worst [report_clock_arrival $::env(REPORT) [dict create $corner $slice_latency] $skew_limit]
if {$worst > $skew_limit} {
  puts [format "FAIL port registers up to %.1f ps from the mean at %s, limit %.2f ps" $worst $corner $skew_limit]
  exit 1
}
puts [format "PASS port registers within %.1f ps of the mean at %s" $worst $corner]
