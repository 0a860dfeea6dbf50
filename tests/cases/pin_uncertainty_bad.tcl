# ----------------------------------------------------------------------
# pin_uncertainty_bad.tcl
# Bad case of set_pin_hold_uncertainty (flow/slice/tree_procs.tcl)
# ----------------------------------------------------------------------

# A setup figure other than the SDC's 27 ps moves the total negative setup
# slack at the port registers, which the procedure must refuse
set ::sdc_setup_uncertainty 0
