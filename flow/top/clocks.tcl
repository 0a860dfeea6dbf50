# ----------------------------------------------------------------------
# clocks.tcl
# Clock port of a sink through buffers and gates
# ----------------------------------------------------------------------

# The clock port of a sink, found by walking back through buffers and
# clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------
# Arrival report
# ----------------------------------------------------------------------

# Register root above a flop, or "" when it hangs on none
proc root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match clk_root_* [$cell getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# Rise arrival of the clock at a pin in ps, for each corner, midway
# between the early and the late arrival as sign-off measures it
proc corner_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> corner]} {
        continue
      }
      dict lappend times $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Core clock flops with a timed path from a lookup or host input, or to
# a lookup or host output
proc port_registers {} {
  set registers [dict create]
  set inputs  [get_ports -quiet {lk*_req_* host_fetch_ready host_fill_valid host_fill_data* host_fill_last}]
  set outputs [get_ports -quiet {lk*_req_ready lk*_rsp_* host_fetch_valid host_fetch_data* host_fill_ready}]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to $outputs -startpoints_only -flat]]
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set registers [$inst getName] 1
    }
  }
  return [dict keys $registers]
}

proc arrival_row {out label values} {
  if {![llength $values]} {
    return
  }
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  puts $out [format "  %-30s %5d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Core clock arrival at the slice pins, the slices' registers, the top's
# flops by register root and the port registers, a block for each corner.
# latencies gives the slice's mean register latency for each corner. The
# port registers are measured from the mean of all top flops, as the
# port budgets are. Returns the worst port register deviation over the
# corners.
proc report_clock_arrival {file_name latencies {limit 44.45}} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq "clk"} {
      lappend flops $inst
    }
  }
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }

  # Arrivals by corner and group
  set corners {}
  set roots {}
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getName]
    }
  }
  foreach slice [lsort $slices] {
    dict for {corner time} [corner_arrivals [get_pins $slice/clk]] {
      lappend corners $corner
      lappend values($corner,slice) $time
      lappend values($corner,registers) [expr {$time + [dict get $latencies $corner]}]
      lappend pins($corner) $slice/clk $time
    }
  }
  set unclocked 0
  foreach inst $flops {
    set times [corner_arrivals [get_pins [$inst getName]/CLK]]
    if {![dict size $times]} {
      incr unclocked
      continue
    }
    set root [string map {clk_root_ ""} [root_of $inst]]
    lappend roots $root
    set kind [expr {[string match *gate* $root] ? "gated" : "free"}]
    set port [dict exists $ports [$inst getName]]
    dict for {corner time} $times {
      lappend values($corner,top) $time
      lappend values($corner,$kind) $time
      lappend values($corner,root,$root) $time
      if {$port} {
        lappend values($corner,port) $time
      }
    }
  }

  set out [open $file_name w]
  set worst 0.0
  foreach corner [lsort -unique $corners] {
    set latency [dict get $latencies $corner]
    puts $out "core clock at $corner, slice register latency $latency ps"
    puts $out [format "  %-30s %5s %8s %8s %8s %8s" sinks count min mean max spread]
    foreach {label key} {"slice pins" slice "slice registers" registers "top flops" top
                         "top flops, free-running" free "top flops, gated" gated} {
      if {[info exists values($corner,$key)]} {
        arrival_row $out $label $values($corner,$key)
      }
    }
    foreach root [lsort -unique $roots] {
      arrival_row $out "  root $root" $values($corner,root,$root)
    }
    if {![info exists values($corner,port)] || ![info exists values($corner,top)]} {
      puts $out "  no port registers or top flops clocked"
      set worst Inf
      continue
    }
    arrival_row $out "port registers" $values($corner,port)
    foreach {pin time} $pins($corner) {
      puts $out [format "  %-30s %32.1f" $pin $time]
    }

    set mean [expr {[tcl::mathop::+ 0.0 {*}$values($corner,top)] / [llength $values($corner,top)]}]
    set slice_mean [expr {[tcl::mathop::+ 0.0 {*}$values($corner,registers)] / [llength $values($corner,registers)]}]
    set deviation 0.0
    set over 0
    foreach time $values($corner,port) {
      set deviation [expr {max($deviation, abs($time - $mean))}]
      if {abs($time - $mean) > $limit} {
        incr over
      }
    }
    set worst [expr {max($worst, $deviation)}]
    puts $out [format "  %-40s %8.1f ps" "slice registers less top flops, means" [expr {$slice_mean - $mean}]]
    puts $out [format "  %-40s %8.1f ps, %d of %d over %.2f ps" "port registers from the top flops' mean" \
      $deviation $over [llength $values($corner,port)] $limit]
    puts $out ""
  }
  if {$unclocked || ![llength $corners]} {
    puts $out "$unclocked top flops unclocked, slice pins clocked at [llength [lsort -unique $corners]] corners"
    set worst Inf
  }
  close $out
  puts [exec cat $file_name]
  return $worst
}
