# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing model of the placed slice
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/slice/settings.tcl

set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

read_db $::env(PLACED_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# write_timing_model counts the driving cell of the clock port into every
# arc, so the SDC is read with set_driving_cell turned into a no-op
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(RC_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement

# The clock tree is not built, so the clock gates drive their registers
# unbuffered, and the model would count up to 830 ps through them as clock
# insertion, which an ideal clock at the top then takes off every output
# arc. The gates are given no delay, which keeps the view ideal.
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    set_assigned_delay -cell -from [get_pins [get_full_name $inst]/CLK] \
      -to [get_pins [get_full_name $inst]/GCLK] 0
  }
}
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name fsc_slice_$corner -cell_name fsc_slice $out_dir/fsc_slice_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/fsc_slice.lef
}
