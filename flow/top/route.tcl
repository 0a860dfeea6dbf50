# ----------------------------------------------------------------------
# route.tcl
# Detailed route and antennas
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/corners.tcl

read_db $::env(GLOBAL_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
apply_slice_insertion $::env(SLICE_INSERTION)

source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M2-M7

set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------

# Setup is not met yet, and the layout is routed regardless, so that the
# layout checks can run.

# The kit's LEFs carry no antenna rules, so the check below can only count
# what the router reports. Diodes would need rules and a diode cell.

# The passes are bounded, because on the first unbounded run the
# violations fell only from 49,433 to 18,479 in six passes (50 minutes),
# around the west strip's overflow, and the run had to be stopped. The
# router counts from 0, so this is twenty passes: run 62 converged in
# its eighth, and run 66 still had 355 violations after nine, falling by
# a fifth to a third a pass at about two minutes a pass. The router stops
# by itself once a pass leaves none. Run 81 left none only in its twentieth
# pass and run 80 kept 39 after it, so the bound is thirty passes; a
# route that leaves none sooner stops there.
set route_last_pass 29
detailed_route -output_drc $stage_dir/route.drc -verbose 1 -droute_end_iter $route_last_pass

check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/$::env(DESIGN).odb
