# ----------------------------------------------------------------------
# output_buffers.tcl
# Buffers on the output ports that reset gates drive
# ----------------------------------------------------------------------

# A buffer on each output port whose driver is neither a register, a
# block, a buffer nor an inverter (behind a register's QN), made before
# placement as buffer_ports makes its own; other loads of the driver's
# net stay on the driver.
# Use: buffer_gate_outputs MASTER
proc buffer_gate_outputs {master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isSequential] || [$driver_master isBlock] || [regexp {^(BUF|INV)} [$driver_master getName]]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $master "output_gate_$count"]
    set inner  [odb::dbNet_create $block "output_gate_${count}_in"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    puts "  $name: [[$driver getInst] getName] ([$driver_master getName]) through [$buffer getName]"
    incr count
  }
  puts "$count output ports behind gates take a buffer"
  return $count
}
