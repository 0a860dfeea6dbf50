# ----------------------------------------------------------------------
# check_cell_mix_bad.tcl
# Damaged cell mix that check_cell_mix must reject
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set damage $::env(CELL_MIX_DAMAGE)

# Standard-cell area before the damage, in dbu^2
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Unplaced delay cells of 15% of that area, under the names or the master
# that one step of the flow gives them, or buffers of half that area
proc add_cells {master_name pattern {share 0.15}} {
  global block db area
  set master [$db findMaster $master_name]
  set count [expr {int(ceil($share * $area / ([$master getWidth] * [$master getHeight])))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master [format $pattern [expr {900000 + $index}]]
  }
}

switch $damage {
  resizer { add_cells BUFx2_ASAP7_75t_L hold%d }
  port    { add_cells HB1xp67_ASAP7_75t_L port_hold%d }
  a1      { add_cells BUFx2_ASAP7_75t_L a1_hold%d }
  clock   { add_cells BUFx12_ASAP7_75t_L delaybuf_%d_core_clk }
  master  { add_cells HB4xp67_ASAP7_75t_L damage_%d }
  area    { add_cells BUFx24_ASAP7_75t_L damage_%d 0.5 }
  slvt {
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
  }
  default { error "check_cell_mix_bad: unknown damage $damage" }
}
