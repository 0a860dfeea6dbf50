# ----------------------------------------------------------------------
# ir_drop.tcl
# Static IR drop of the routed slice
# ----------------------------------------------------------------------

set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc finish {} {
  global faults
  if {$faults} {
    puts "ir_drop: $faults faults"
    exit 1
  }
  puts "ir_drop: clean"
  exit 0
}

foreach name {DESIGN_DB INSTANCE_POWER LIMITS WORK} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fault "missing input $name"
  }
}
if {$faults} {
  finish
}

# The budget is stated at the typical corner
set supply 0.70

# ----------------------------------------------------------------------
# Locked limits
# ----------------------------------------------------------------------

# Only the keys read here may stand in [power], so that a form this
# parser does not know cannot drop a macro's added power unseen
set limit_pct ""
set added [dict create]
set section ""
set file [open $::env(LIMITS)]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\[+\s*([^\]]+?)\s*\]+$} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^ir_drop_pct\s*=\s*(\S+)$} $line -> value]} {
    set limit_pct $value
  } elseif {$section eq "power"} {
    if {[regexp {^macro_mw\.(\w+)\s*=\s*(\S+)$} $line -> cell value] && [string is double -strict $value]} {
      dict set added $cell [expr {$value * 1e-3}]
    } else {
      fault "unread line in \[power\] of $::env(LIMITS): $line"
    }
  }
}
close $file
if {![string is double -strict $limit_pct]} {
  fault "no ir_drop_pct in \[limits\] of $::env(LIMITS)"
  finish
}
set limit_v [expr {$supply * $limit_pct / 100.0}]

# ----------------------------------------------------------------------
# Layout and resistances
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Each supply must be fed over block pins on one layer, the highest that
# it reaches, so that the solver's sources are exactly those pins
set top_level 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fault "no net $net_name in $::env(DESIGN_DB)"
    continue
  }
  set pin_layers {}
  set pin_count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [$box getTechLayer]
        incr pin_count
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {[llength $pin_layers] != 1} {
    fault "$net_name has block pins on [llength $pin_layers] layers, expected one"
    continue
  }
  set pin_layer [lindex $pin_layers 0]
  set wire_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set wire_level [expr {max($wire_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$wire_level > [$pin_layer getRoutingLevel]} {
    fault "$net_name has wires above its pins on [$pin_layer getName]"
  }
  puts "$net_name fed at $pin_count block pin shapes on [$pin_layer getName]"
  set top_level [expr {max($top_level, [$pin_layer getRoutingLevel])}]
}
if {$faults} {
  finish
}

# The technology LEF states no resistance. The flow sets each layer from
# the platform's RC settings, and the database keeps those values.
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  if {$type eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } else {
    set level [[$layer getUpperLayer] getRoutingLevel]
  }
  if {$level < 1 || $level > $top_level || ($type eq "CUT" && $level == 1)} {
    continue
  }
  set unit [expr {$type eq "CUT" ? "ohm per cut" : "ohm/sq"}]
  puts [format "%-4s %8.4f %s" [$layer getName] [$layer getResistance] $unit]
  if {[$layer getResistance] <= 0} {
    fault "no resistance on [$layer getName]"
  }
}
if {$faults} {
  finish
}

# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------

# The power check writes names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set scene [sta::cmd_scene]
set file [open $::env(INSTANCE_POWER)]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  fault "unexpected header in $::env(INSTANCE_POWER): $header"
  finish
}
set total 0.0
set rows 0
set macro_power [dict create]
set seen [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell
  set watts [lindex $fields end]
  if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
    fault "unread line in $::env(INSTANCE_POWER): $line"
    continue
  }
  if {![dict exists $instances $name]} {
    fault "$name of the power table is not in the layout"
    continue
  }
  if {[dict exists $added $cell]} {
    set watts [expr {$watts + [dict get $added $cell]}]
    dict lappend macro_power $cell $watts
  }
  psm::set_inst_power [dict get $instances $name] $scene $watts
  dict set seen $name 1
  set total [expr {$total + $watts}]
  incr rows
}
close $file

set missing [expr {[dict size $instances] - [dict size $seen]}]
if {$missing} {
  fault "$missing instances of the layout have no row in $::env(INSTANCE_POWER)"
}
foreach cell [dict keys $added] {
  if {![dict exists $macro_power $cell]} {
    fault "macro_mw.$cell names no instance of the power table"
    continue
  }
  set powers [dict get $macro_power $cell]
  puts [format "%-18s %d instances, %.3f to %.3f mW each with %.1f mW added" $cell [llength $powers] \
    [expr {1e3 * [tcl::mathfunc::min {*}$powers]}] [expr {1e3 * [tcl::mathfunc::max {*}$powers]}] \
    [expr {1e3 * [dict get $added $cell]}]]
}
puts [format "total power %.3f mW over %d instances" [expr {1e3 * $total}] $rows]
if {$faults} {
  finish
}

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------
# Solve each rail
# ----------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name {VDD VSS} {
  set voltages [file join $::env(WORK) $net_name.voltage.csv]
  file delete $voltages
  if {[catch {analyze_power_grid -net $net_name -source_type FULL -voltage_file $voltages} message]} {
    fault "$net_name solve: $message"
    continue
  }

  # The worst node of a resistive grid is one that draws current, so the
  # worst instance terminal gives the worst drop
  set worst -1.0
  set worst_name ""
  set nodes 0
  set file [open $voltages]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      fault "unread line in $voltages: $line"
      break
    }
    if {$net_name eq "VDD"} {
      set drop [expr {$supply - $volts}]
    } else {
      set drop $volts
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_name [lindex $fields 0]
    }
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    fault "$net_name: no instance voltages in $voltages"
    continue
  }

  set inst [$block findInst $worst_name]
  set cell [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
  set text [format "%s static drop %.3f mV (%.3f %%) at %s (%s), limit %.2f mV (%s %%)" \
    $net_name [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] \
    [string map {\\ {}} $worst_name] $cell [expr {1e3 * $limit_v}] $limit_pct]
  if {$worst > $limit_v} {
    fault $text
  } else {
    puts "PASS $text"
  }
}

finish
