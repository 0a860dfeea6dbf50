# ----------------------------------------------------------------------
# check_top_floorplan_bad.tcl
# Damaged top floorplan that check_top_floorplan must reject
# ----------------------------------------------------------------------

# Slice 3 moved 2.016 um east, which widens its column channel to
# 13.98 um and narrows the east strip to 16.02 um
set inst [[ord::get_db_block] findInst u_slice_3]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + [ord::microns_to_dbu 2.016]}] $y
$inst setPlacementStatus FIRM

# Row 2 raised by 2.16 um, where run 49 had it, which leaves its origin
# off the 8.64 um grid and its M6 pins 48 nm off the top's tracks
foreach name {u_slice_4 u_slice_5} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin $x [expr {$y + [ord::microns_to_dbu 2.16]}]
  $inst setPlacementStatus FIRM
}

# Signals let up to M8
[ord::get_db_block] setMaxRoutingLayer 8

# Two of every three LVT cells turned SLVT, far over the 25% share
set db [ord::get_db]
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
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
