# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid from M9 bumps down to the slices
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strips and channels
# ----------------------------------------------------------------------

# M5 and M6 straps are cut at the slices, whose outline blocks M1 to M6.
# M5 and M7 stay sparse in the side strips, whose vertical tracks carry
# the request, result and fill buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
# M8 and M9 carry no signals, so they hold a strap pair every 4.32 um. At
# 8.64 um the slices' supply dropped 3.2% from the bumps (limit 2.5%), and
# 2.2% at this pitch, on the same placement.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.56  -pitch 4.32 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.56  -pitch 4.32 -offset 2.16

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the 45 nm that the rule
# deck wants, and default V8 arrays break the layout check on M8 to M9
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# M7 straps cross each slice's M6 supply pins
define_pdn_grid -name slice -macro -cells fsc_slice -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------
# Pin faces of the west slices
# ----------------------------------------------------------------------

# The west strip's third M5 strap pair stands 5.7 um west of the west
# slices' pin faces, over the strip's densest logic (the request buses'
# buffers at those pins). Its M2 to M5 via stacks put M3 and M4 pads at
# every rail, and all 53 router violations of run 72, its 7 LVS shorts and
# its 3 DRC markers lay over or beside them (x 22.2 to 24.7 um). Those
# stacks are removed, so that M3 and M4 run free towards the pins; the
# strap keeps its M5 to M6 vias. With the rails fed only by the pair
# 10.8 um further west, run 81's static drop reached 2.78% (VDD) and
# 2.89% (VSS) by the pin faces, so the rails are fed again below.
set pin_face  [lindex $column_x 0]
set via_clear 6.5
set removed   0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      # The stacks' vias, and the M3 pads that pdngen writes beside them as
      # shapes of their own (run 80 kept those pads, and 4 of its 39 router
      # violations were M3 spacings to them)
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[lsearch {M2 M3 M4} [[$via getBottomLayer] getName]] < 0} continue
      } elseif {[lsearch {M3 M4} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x > $pin_face - $via_clear && $x < $pin_face} {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {!$removed} {
  stop_flow "no rail via found under the strap pair by the west slices' pin faces"
}
puts "grid: $removed rail vias and pads removed by the west slices' pin faces"

# The rails there get an M3 strap under each strap of the pair instead,
# with an M3 to M5 stack at every eighth rail of each net; the two nets'
# stacks alternate, 2.16 um apart (rail_feed.tcl)
source flow/top/rail_feed.tcl
set fed_vss [feed_rails VSS [expr {$pin_face - $via_clear}] $pin_face 8 0]
set fed_vdd [feed_rails VDD [expr {$pin_face - $via_clear}] $pin_face 8 4]
puts "grid: $fed_vss VSS and $fed_vdd VDD rails fed from M3 straps by the west slices' pin faces"

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# Bumps of each rail stand 50 um apart, VSS offset by half a pitch in x
# and y. A bump's 16 um pad feeds every M9 strap of its net under it, along
# the pad's whole height, so each strap gets a feed point every 2 um there.
# With one point a strap at the pad's centre, the current crowded into the
# thin M9 at that point.
set bump_pitch 50.0
set pad_half   8.0
set pad_step   2.0
set die        [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set sources [open $::env(STAGE_DIR)power_sources.toml w]
puts $sources "\[power\]"
foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  set points {}
  for {set x $start} {$x <= $die_width - $pad_half} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y <= $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) <= $pad_half} {
          for {set offset -$pad_half} {$offset <= $pad_half} {set offset [expr {$offset + $pad_step}]} {
            lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
          }
          incr fed
        }
      }
      if {!$fed} {
        stop_flow "bump at ($x, $y) has no $net_name strap under it"
      }
    }
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: [llength $points] feed points on $net_name"
}
close $sources
