# ----------------------------------------------------------------------
# a1_sizing.tcl
# Slow nets mended by a larger driver before any is split (A1 top)
# ----------------------------------------------------------------------

# A split buffer adds a cell and a net, and both halves are routed again.
# Where a net's transition comes mostly from a weak driver (a BUFx2 whose
# own output reaches 150 to 190 ps of the 170 to 215 ps at its loads), a
# larger buffer or inverter of the same threshold voltage mends it in the
# driver's place: the net keeps its extracted wire, so the trial is timed
# on A0's parasitics, and only the resized cell is legalised again.
#
# Each net over the limit whose driver is a buffer or an inverter tries
# the next larger sizes in turn, up to max_steps of them. A size is kept
# when every load of the net and every load of the net in front of the
# driver, whose load grows with the larger input, stay within the limit.
# Otherwise the driver gets its old size back and the net is left to
# split_slow_nets. Cells of the clock tree drive no SIGNAL net. The
# ladders hold none of the sizes that DONT_USE bars, and an SLVT driver is
# left to split_slow_nets, since the ECO adds no SLVT cell.

set ::a1_size_ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Worst transition in ps at the input pins of a net, on the loaded
# parasitics
proc a1_worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Larger masters than master on its ladder, of the same Vt suffix
proc a1_larger_sizes {master max_steps} {
  if {![regexp {^(BUF|INV)(x[0-9a-z]+)_(ASAP7_75t_[LR])$} $master -> kind size suffix]} {
    return {}
  }
  set ladder [dict get $::a1_size_ladders $kind]
  set index [lsearch -exact $ladder $kind$size]
  if {$index < 0} {
    return {}
  }
  set sizes {}
  foreach name [lrange $ladder [expr {$index + 1}] end] {
    if {![llength [get_lib_cells -quiet */${name}_$suffix]]} {
      continue
    }
    lappend sizes ${name}_$suffix
    if {[llength $sizes] == $max_steps} {
      break
    }
  }
  return $sizes
}

proc size_slow_drivers {limit {max_steps 4}} {
  set block [ord::get_db_block]
  set resized 0
  set left 0
  set steps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [a1_worst_load_slew $net] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set sizes [a1_larger_sizes $master $max_steps]
    if {![llength $sizes] || [$inst isDoNotTouch]} {
      incr left
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set sta_inst [get_cells [$inst getName]]
    set kept ""
    foreach size $sizes {
      replace_cell $sta_inst [lindex [get_lib_cells */$size] 0]
      if {[a1_worst_load_slew $net] <= $limit &&
          ($input_net eq "NULL" || [a1_worst_load_slew $input_net] <= $limit)} {
        set kept $size
        break
      }
    }
    if {$kept eq ""} {
      replace_cell $sta_inst [lindex [get_lib_cells */$master] 0]
      incr left
      continue
    }
    dict lappend steps "$master -> $kept" [$inst getName]
    incr resized
  }
  dict for {change names} $steps {
    puts "size_slow_drivers: [llength $names] $change"
  }
  puts "size_slow_drivers: $resized drivers resized, $left nets over $limit ps left to split"
  return $resized
}
