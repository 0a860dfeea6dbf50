# ----------------------------------------------------------------------
# checks.tcl
# Stage checks that stop the flow
# ----------------------------------------------------------------------

suppress_message STA 1212

proc stop_flow {message} {
  puts "ERROR: $message"
  exit 1
}

# Read an SDC and stop on any object that it names but does not find
proc read_constraints {sdc} {
  tee -variable output -quiet [list source $sdc]
  puts $output
  set missing [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $output]
  if {[llength $missing]} {
    stop_flow "$sdc names objects that do not exist:\n[join $missing \n]"
  }
}

# Stop on unconstrained endpoints, unclocked registers, loops and ports
# without a budget
proc check_constraints {} {
  tee -variable setup -quiet {check_setup -verbose}
  if {[string trim $setup] ne ""} {
    puts $setup
    stop_flow "check_setup is not clean"
  }
}

# Macros must be fixed, upright or mirrored, inside the core, on the
# manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stop_flow "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      stop_flow "macro $name is turned ([$inst getOrient]), so its M4 pins lose their tracks"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_flow "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stop_flow "macro $name is off the manufacturing grid"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        stop_flow "macros $name_a and $name_b overlap"
      }
    }
  }
  return [llength $macros]
}

# Every supply pin of every instance must be on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    stop_flow "$open supply pins are not connected"
  }
}

# Every macro must have grid vias of both supplies within its outline
proc check_macro_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach net {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
              [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
            incr vias
          }
        }
      }
      if {!$vias} {
        stop_flow "macro [$inst getName] has no $net via"
      }
    }
  }
}
