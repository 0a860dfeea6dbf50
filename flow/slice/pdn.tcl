# ----------------------------------------------------------------------
# pdn.tcl
# Slice power grid, M1 to M6
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Tag stack outline
set stack_west   1e9
set stack_bottom 1e9
set stack_top    0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  set stack_west   [expr {min($stack_west, [$box xMin] / double($dbu))}]
  set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
  set stack_top    [expr {max($stack_top, [$box yMax] / double($dbu))}]
  set tag_macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The rows west of the tag stack end at the SRAMs' pin face, where the
# SRAMs' clock buffers are placed. The M5 pairs are offset so that one pair
# stands just inside those row ends, which would otherwise be fed from
# 2.4 um away.
set row_end 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {[$box xMax] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$x <= $stack_west && $y >= $stack_bottom && $y < $stack_top} {
    set row_end [expr {max($row_end, $x)}]
  }
}
if {$row_end == 0.0} {
  stop_flow "no rows beside the tag SRAMs"
}

set strap_pitch  2.700
set vdd_centre   [expr {$row_end - 0.170}]
set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($vdd_centre - 0.192 - $core_left, $strap_pitch)}]

# Two macros side by side leave a channel too narrow for rows (0.5 um
# between the first two data SRAMs). A pair there feeds nothing, and in
# run 61 the router then left 18 M4 spacing violations at the second data
# SRAM's edge, where run 60's grid had no strap. The pairs are moved west,
# in steps of 0.054 um and by 1 um at most, until none comes within 0.1 um
# of such a channel; one pair still stands inside the tag rows' ends.
set channels {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach a $macros {
  foreach b $macros {
    set gap [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
    if {$gap > 0 && $gap < 2.0 && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend channels [list [expr {[$a xMax] / double($dbu)}] [expr {[$b xMin] / double($dbu)}]]
    }
  }
}
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
proc pairs_clear {offset core_left core_right pitch channels} {
  for {set x [expr {$core_left + $offset}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
    foreach channel $channels {
      lassign $channel low high
      if {$x + 0.312 > $low - 0.1 && $x < $high + 0.1} {
        return 0
      }
    }
  }
  return 1
}
set shift 0.0
while {![pairs_clear [expr {$strap_offset - $shift}] $core_left $core_right $strap_pitch $channels]} {
  set shift [expr {$shift + 0.054}]
  if {$shift > 1.0} {
    stop_flow "no M5 strap offset keeps the pairs out of the channels between macros"
  }
}
set strap_offset [expr {$strap_offset - $shift}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}
set strap_offset [format %.3f $strap_offset]
puts "pdn: [llength $channels] channels between macros, M5 pairs moved west by\
 [format %.3f $shift] um to offset $strap_offset"

# The M6 straps are the slice's supply pins, reached from the top's M7
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The SRAM supplies are M4 bars across each macro. The core M5 straps tap
# the data SRAMs' bars. The core grid keeps 1.08 um from the data SRAMs'
# pin faces and backs: with the rails run up to their edges, the router
# left M2 and M4 spacing violations there (run 61: 18, run 63: one after
# the ECO), and run 60, with this halo, routed clean. Below and above them
# it keeps 0.9 um, since at 1.08 um the VSS rail of the row beneath them
# (y = 46.44 um) lost its M2 and vias across both SRAMs and dropped 0.944%
# (run 71).
define_pdn_grid -name data -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -orient {R0 MY MX R180} -halo {1.08 0.9 1.08 0.9}
add_pdn_connect -grid data -layers {M4 M5}

# A tag SRAM draws about 4.5 mA from 6 um of bars, so its grid replaces
# the core straps with straps of 0.216 um, the width of the kit's wide V4
# and V5 rules. One pair straddles the macro's centre, where the drop
# analysis draws the current of each bar.
set tag_offset [format %.3f [expr {fmod($tag_macro_width / 2 - 0.036 - 0.108, $strap_pitch)}]]
define_pdn_grid -name tag -voltage_domains CORE -macro -starts_with GROUND \
  -cells {fakeram7_64x28} -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset $tag_offset
add_pdn_connect -grid tag -layers {M4 M5}

# Where a core M6 strap crosses a tag SRAM's edge, pdngen would fill the
# partial crossing with small V5 cuts narrower than the strap, which the
# kit's V5.M6.AUX.2 rule rejects. VIA56 is barred, so that crossing gets
# no via (PDN-0110).
add_pdn_connect -grid tag -layers {M5 M6} -dont_use_vias {VIA56}

pdngen
