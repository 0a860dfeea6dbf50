# ----------------------------------------------------------------------
# slice_stub.tcl
# Port-only view of the slice for the top
# ----------------------------------------------------------------------

yosys -import

foreach lib [concat $::env(SS_LVT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top fsc_slice {*}$::env(RTL_FILES)

blackbox fsc_slice
select =fsc_slice
write_verilog -selected -blackboxes $::env(STUB)
