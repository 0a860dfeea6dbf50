# ----------------------------------------------------------------------
# check_scan_shift_bad.tcl
# Scan chain with one flop bypassed, which the flush must reject
# ----------------------------------------------------------------------

# The SI of one flop in the middle of the chains is moved onto the net
# that feeds its predecessor's SI, so that chain is one flop short and
# its output inverted once less. Buffers between the two are followed.
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]

proc scan_driver {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach name [lrange $flops [expr {[llength $flops] / 2}] end] {
  set flop [$block findInst $name]
  set before [scan_driver [$flop findITerm SI]]
  if {$before eq "NULL" || ![string match SDF* [[$before getMaster] getName]]} {
    continue
  }
  set si [$flop findITerm SI]
  $si disconnect
  $si connect [[$before findITerm SI] getNet]
  puts "check_scan_shift_bad: SI of $name moved past [$before getName]"
  break
}
