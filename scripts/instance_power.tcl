# ----------------------------------------------------------------------
# instance_power.tcl
# Instance power of the routed slice from measured activity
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
    puts "instance_power: $faults faults"
    exit 1
  }
  puts "instance_power: clean"
  exit 0
}

foreach name {DESIGN_DB SDC SPEF ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fault "missing input $name"
  }
}
if {![info exists ::env(TABLE)] || ![file isdirectory [file dirname $::env(TABLE)]]} {
  fault "no folder for TABLE"
}
if {![info exists ::env(LIBS)] || [llength $::env(LIBS)] == 0} {
  fault "missing input LIBS"
} else {
  foreach lib $::env(LIBS) {
    if {![file exists $lib]} {
      fault "missing Liberty $lib"
    }
  }
}
if {$faults} {
  finish
}

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# Sign-off writes the measured toggles per second and duty of every pin
# and port as Tcl, followed by its own loop that applies them. The file
# is read here as data. Only the backslashes of the quoted names are
# resolved (as in bus bits), and the trailing loop is skipped.
set activity [dict create]
set trailer 0
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {$trailer || ![string is double -strict $density] || ![string is double -strict $duty] ||
        $density < 0 || $duty < 0 || $duty > 1} {
      fault "unread line in $::env(ACTIVITY): $line"
      continue
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  } elseif {$trailer || [regexp {^foreach } $line]} {
    set trailer 1
  } elseif {[string trim $line] ne ""} {
    fault "unread line in $::env(ACTIVITY): $line"
  }
}
close $file
if {[dict size $activity] == 0} {
  fault "no activity in $::env(ACTIVITY)"
}
if {$faults} {
  finish
}

# ----------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------

source flow/common/checks.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Activity on pins and ports
# ----------------------------------------------------------------------

# The file names a pin as instance.pin with escapes dropped
set per_second [sta::time_ui_sta 1.0]
set used [dict create]
set annotated 0
set counted 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty $duty
    dict set used $name 1
  }
  set inst [$pin instance]
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
    continue
  }
  incr counted
  if {[dict exists $activity $name]} {
    incr annotated
  }
}

# The clock port takes its activity from its clock
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_second}] -duty $duty
  }
}
foreach port [get_ports *] {
  dict set used [string map {\\ {} / .} [get_full_name $port]] 1
}

set stray 0
foreach name [dict keys $activity] {
  if {![dict exists $used $name]} {
    incr stray
  }
}
puts [format "activity on %d of %d cell pins (%.2f %%), %d entries of %s match nothing" \
  $annotated $counted [expr {100.0 * $annotated / max($counted, 1)}] $stray $::env(ACTIVITY)]
if {$stray} {
  fault "$stray entries of $::env(ACTIVITY) name no pin or port of the layout"
}
if {$annotated < 0.95 * $counted} {
  fault "activity on fewer than 95% of the cell pins"
}
if {$faults} {
  finish
}

# ----------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------

report_power -digits 4

# Same columns and names as sign-off's instance table
set scene [sta::cmd_scene]
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set rows 0
foreach inst [sta::network_leaf_instances] {
  set powers [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$powers] \t]
  set total [expr {$total + [lindex $powers end]}]
  incr rows
}
close $table
puts [format "cell power %.3f mW over %d instances in %s" [expr {1e3 * $total}] $rows $::env(TABLE)]

finish
