# ----------------------------------------------------------------------
# check_cell_mix.tcl
# Hold and delay cell area, SLVT share and utilization
# ----------------------------------------------------------------------

source flow/slice/settings.tcl

read_db $::env(DESIGN_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set level  $::env(LEVEL)
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc pass {message} {
  puts "PASS $message"
}

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Limits
set hold_share_max 10.0
set slvt_share_max 25.0
set utilization_min [expr {$utilization_target - 2}]
set utilization_max [expr {$utilization_target + 8}]

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------

# Fillers and decaps carry only the rails. Left in, they would dilute
# every share once the rows are filled after routing.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set hold_area  0.0
set cells      0
set holds      0
set slvt       0
set kinds      {resizer 0 port 0 a1 0 clock 0 master 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area_of $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }

  # Hold and delay cells by the names that the flow's steps give them: the
  # resizer's hold repair, the port hold repair, the A1 hold mend and the
  # clock trees' delay buffers. Delay cells under any other name are
  # counted by their master.
  set inst_name [$inst getName]
  set kind ""
  if {[regexp {^hold\d+$} $inst_name]} {
    set kind resizer
  } elseif {[regexp {^port_hold\d*$} $inst_name]} {
    set kind port
  } elseif {[regexp {^a1_hold\d*$} $inst_name]} {
    set kind a1
  } elseif {[regexp {^(delaybuf_\d+_|clkdelay_\d+$|clk_delay_\d+$)} $inst_name]} {
    set kind clock
  } elseif {[regexp {^HB\d+x} $name]} {
    set kind master
  }
  if {$kind ne ""} {
    dict incr kinds $kind
    incr holds
    set hold_area [expr {$hold_area + [area_of $master]}]
  }
}
if {$cells == 0} {
  fault "no standard cell in $::env(DESIGN_DB)"
  puts "check_cell_mix: $faults faults"
  exit 1
}

# ----------------------------------------------------------------------
# Hold and delay cells
# ----------------------------------------------------------------------

# The starting database is judged for its utilization alone
if {$level ne "start"} {
  set share [expr {100.0 * $hold_area / $cell_area}]
  set text [format "hold and delay cells %.1f %% of standard-cell area (%d cells, %.1f of %.1f um^2;\
 %d resizer hold, %d port hold, %d A1 hold, %d clock delay, %d other delay)" \
    $share $holds $hold_area $cell_area {*}[dict values $kinds]]
  if {$share >= $hold_share_max} {
    fault "$text, limit $hold_share_max %"
  } else {
    pass $text
  }

  # Threshold voltage mix
  set share [expr {100.0 * $slvt / $cells}]
  set text [format "SLVT %.1f %% of standard cells (%d of %d)" $share $slvt $cells]
  if {$share > $slvt_share_max} {
    fault "$text, limit $slvt_share_max %"
  } else {
    pass $text
  }
}

# ----------------------------------------------------------------------
# Utilization of the slice
# ----------------------------------------------------------------------

# Cells, taps and macros over the core of the slice's floorplan, as the
# outline was sized. Repair and the clock tree add to it later, so the
# target holds for the starting netlist only.
if {$level eq "start"} {
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set text [format "utilization %.1f %% (%.0f um^2 of cells, taps and macros in %.0f um^2)" \
    $utilization [expr {$cell_area + $tap_area + $macro_area}] $core_area]
  if {$utilization < $utilization_min || $utilization > $utilization_max} {
    fault "$text, outside $utilization_min to $utilization_max %"
  } else {
    pass $text
  }
}

if {$faults} {
  puts "check_cell_mix: $faults faults"
  exit 1
}
puts "check_cell_mix: clean"
