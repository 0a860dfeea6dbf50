# ----------------------------------------------------------------------
# clock_tree_report_bad.tcl
# Late port register that the clock tree report must reject
# ----------------------------------------------------------------------

# Four BUFx4 cells ahead of the clock pin of one port register, which
# put it about 100 ps after the others at SS and 60 ps at FF
set block [ord::get_db_block]
set register [$block findInst [lindex [lsort [port_registers]] 0]]
set clock_pin [$register findITerm CLK]
lassign [$register getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_late_$index]
  set net [odb::dbNet_create $block clk_late_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "[$register getName] clocked through four more buffers"
