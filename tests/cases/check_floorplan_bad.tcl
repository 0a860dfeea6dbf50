# ----------------------------------------------------------------------
# check_floorplan_bad.tcl
# Damaged slice floorplan that check_floorplan must reject
# ----------------------------------------------------------------------

# Routing up to M7, which the slice may not use
set signal_layers M2-M7

# One tag macro turned off its M4 tracks
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# One repeat pin moved off its partner's height
set bpin [lindex [[[ord::get_db_block] findBTerm {fwd0_key[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + 960}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + 960}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

# Every flop removed, which leaves the core under its utilization
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Two of every three LVT cells turned SLVT, far over the 25% share
set db [ord::get_db]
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
