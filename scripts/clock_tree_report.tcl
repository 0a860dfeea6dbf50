# ----------------------------------------------------------------------
# clock_tree_report.tcl
# Insertion and skew of the top's core clock
# ----------------------------------------------------------------------

# One corner is read a session, so that no corner's latency mixes into
# another's
source flow/common/checks.tcl
source flow/top/clocks.tcl

set corner          $::env(CORNER)
set slice_latency   $::env(SLICE_LATENCY)
set skew_limit      $::env(SKEW_LIMIT)

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_db $::env(DESIGN_DB)
set ::env(FSC_MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layers {M4 M5}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set failures {}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set top_arrivals {}
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_port [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  set value [arrival [get_pins [$inst getName]/CLK]]
  if {$value eq ""} {
    lappend unclocked [$inst getName]
  } else {
    lappend top_arrivals $value
  }
}

set slice_arrivals {}
foreach pin [get_pins u_slice_*/clk] {
  set value [arrival $pin]
  if {$value eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend slice_arrivals [list [get_full_name $pin] $value]
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks unclocked, first [lindex $unclocked 0]"
}
if {[llength $slice_arrivals] != 8 || ![llength $top_arrivals]} {
  lappend failures "[llength $slice_arrivals] slice pins and [llength $top_arrivals] top flops clocked"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

puts "core clock at $corner, slice register latency $slice_latency ps"
puts [format "%-24s %6s %9s %9s %9s" sinks count min mean max]
if {[llength $top_arrivals]} {
  puts [format "%-24s %6d %9.1f %9.1f %9.1f" "top flops" [llength $top_arrivals] \
    [tcl::mathfunc::min {*}$top_arrivals] [mean $top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
}
set slice_values [lmap entry $slice_arrivals {lindex $entry 1}]
set slice_registers [lmap value $slice_values {expr {$value + $slice_latency}}]
if {[llength $slice_values]} {
  puts [format "%-24s %6d %9.1f %9.1f %9.1f" "slice pins" [llength $slice_values] \
    [tcl::mathfunc::min {*}$slice_values] [mean $slice_values] [tcl::mathfunc::max {*}$slice_values]]
  puts [format "%-24s %6d %9.1f %9.1f %9.1f" "slice pins + latency" [llength $slice_values] \
    [tcl::mathfunc::min {*}$slice_registers] [mean $slice_registers] [tcl::mathfunc::max {*}$slice_registers]]
}
foreach entry $slice_arrivals {
  puts [format "  %-22s %9.1f" {*}$entry]
}

set all [concat $top_arrivals $slice_registers]
if {[llength $all]} {
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set offset [expr {[mean $slice_registers] - [mean $top_arrivals]}]
  set slice_skew [expr {[llength $slice_values] ? [tcl::mathfunc::max {*}$slice_values] - [tcl::mathfunc::min {*}$slice_values] : 0}]
  puts [format "%-34s %9.1f ps" "spread over all sinks" $spread]
  puts [format "%-34s %9.1f ps" "skew over slice pins" $slice_skew]
  puts [format "%-34s %9.1f ps" "slice mean less top mean" $offset]
  if {$spread > $skew_limit} {
    lappend failures [format "spread %.1f ps over the limit of %.1f ps" $spread $skew_limit]
  }
}

# An unclocked sink or a spread over SKEW_LIMIT fails the report
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS core clock at $corner"
