# ----------------------------------------------------------------------
# check_cell_mix_bad.tcl
# Damaged cell mix that check_cell_mix must reject
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# 4,000 unplaced hold buffers of the largest size, far over 10% of the area
set large [$db findMaster BUFx24_ASAP7_75t_L]
for {set count 0} {$count < 4000} {incr count} {
  odb::dbInst_create $block $large hold[expr {900000 + $count}]
}

# Two of every three LVT cells turned SLVT, far over the 25% share
set turned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    continue
  }
  incr turned
  if {$turned % 3 == 0} {
    continue
  }
  set fast [$db findMaster [string range $name 0 end-1]SL]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
  }
}
