# ----------------------------------------------------------------------
# a1_changes.tcl
# Instances added, resized or moved by the A1 ECO
# ----------------------------------------------------------------------

# Fillers are left out on both sides, because the ECO takes them out and
# the final stage puts them back. The share is taken of A0's standard
# cells, taps and macros aside, as sign-off's placed_cells counts them.
set share_limit 3.0

read_db $::env(A1_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# Flops, macros and cells that drive a clock net are what the ECO keeps
proc kept_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return register
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return ""
}

proc instances {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set found [$inst getName] $inst
  }
  return $found
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set start [instances [[$start_db getChip] getBlock]]
set final [instances [ord::get_db_block]]

set counts [dict create added 0 removed 0 resized 0 moved 0]
set kept_changes {}
dict for {name inst} $final {
  if {![dict exists $start $name]} {
    dict incr counts added
    if {[kept_kind $inst] ne ""} {
      lappend kept_changes "[kept_kind $inst] $name added"
    }
    continue
  }
  set before [dict get $start $name]
  set change ""
  if {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
    set change resized
  } elseif {[$before getOrigin] ne [$inst getOrigin] || [$before getOrient] ne [$inst getOrient]} {
    set change moved
  }
  if {$change ne ""} {
    dict incr counts $change
    if {[kept_kind $before] ne ""} {
      lappend kept_changes "[kept_kind $before] $name $change"
    }
  }
}
dict for {name inst} $start {
  if {![dict exists $final $name]} {
    dict incr counts removed
    if {[kept_kind $inst] ne ""} {
      lappend kept_changes "[kept_kind $inst] $name removed"
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set standard_cells 0
dict for {name inst} $start {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr standard_cells
  }
}
set changed [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
set share [expr {100.0 * $changed / $standard_cells}]
set report [open $::env(REPORT) w]
puts $report [format "%-34s %8d" "A0 instances without fillers" [dict size $start]]
puts $report [format "%-34s %8d" "A0 standard cells" $standard_cells]
puts $report [format "%-34s %8d" "A1 instances without fillers" [dict size $final]]
dict for {kind count} $counts {
  puts $report [format "%-34s %8d" "instances $kind" $count]
}
puts $report [format "%-34s %8d" "added, resized or moved" $changed]
puts $report [format "%-34s %8.2f %%" "share of A0 standard cells" $share]
puts $report [format "%-34s %8d" "limit at $share_limit %" [expr {int($share_limit * $standard_cells / 100.0)}]]
foreach line $kept_changes {
  puts $report "kept cell changed: $line"
}
close $report
puts [exec cat $::env(REPORT)]

if {$share > $share_limit} {
  fault [format "%.2f%% of the A0 standard cells added, resized or moved, over %.1f%%" $share $share_limit]
}
if {[llength $kept_changes]} {
  fault "[llength $kept_changes] flops, clock gates, macros or clock cells changed"
}
if {$faults} {
  exit 1
}
puts "PASS [format %.2f $share]% of the A0 standard cells changed, and no kept cell"
