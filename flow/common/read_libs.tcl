# ----------------------------------------------------------------------
# read_libs.tcl
# Technology, cell and macro views at the slow corner
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
