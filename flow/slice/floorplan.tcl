# ----------------------------------------------------------------------
# floorplan.tcl
# Slice outline, macros, rows, pins and power grid
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/common/read_libs.tcl
source flow/slice/settings.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# ----------------------------------------------------------------------
# Scan flops and constraints
# ----------------------------------------------------------------------

source flow/common/scan_swap.tcl

# Placement decides the buffering, and every constant gets its own tie cell
remove_buffers
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

read_constraints $::env(SDC)
check_constraints

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set site_width  0.054

# Outline from the synthesized area at 52% utilization
set die_width   115.236
set die_height  135.270
set core_margin 1.080

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
               [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Snap down to a pitch counted from the die origin
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %8.3f %8.3f %s" $name $x $y $orient]
}

set data_macros [macros_of fakeram_256x128]
set tag_macros  [macros_of fakeram7_64x28]
if {[llength $data_macros] != 3 || [llength $tag_macros] != 4} {
  stop_flow "expected 3 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

set data_width  16.720
set data_height 84.000
set tag_width   14.630
set tag_height  6.000

# Macro origins step by 2.16 um in y, a multiple of both the row height and
# the M4 pitch, so that every SRAM pin sits on an M4 track
set macro_y_pitch 2.160
set halo 1.080

# Data bank, north-east. Word 0 faces west into the compare logic. Words 1
# and 2 face each other across a channel whose rows are 15 um long, and
# word 1 stands back to back with word 0.
set channel     17.280
set bank_bottom [snap [expr {$core_top - $data_height - 1.5}] $macro_y_pitch]
set word2_x     [snap [expr {$core_right - $data_width}] $site_width]
set word1_x     [snap [expr {$word2_x - $channel - $data_width}] $site_width]
set word0_x     [snap [expr {$word1_x - 0.5 - $data_width}] $site_width]

place_fixed [lindex $data_macros 0] $word0_x $bank_bottom R0
place_fixed [lindex $data_macros 1] $word1_x $bank_bottom MY
place_fixed [lindex $data_macros 2] $word2_x $bank_bottom R0

# Tag stack, under word 0 with its pins toward the arbiter in the west
set tag_pitch  6.480
set tag_x      [snap [expr {$word0_x - 6.0}] $site_width]
set tag_bottom [snap [expr {$bank_bottom - 2.0 - 4 * $tag_pitch}] $macro_y_pitch]
for {set way 0} {$way < 4} {incr way} {
  place_fixed [lindex $tag_macros $way] $tag_x [expr {$tag_bottom + $way * $tag_pitch}] R0
}

set macro_count [check_macros]

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# Rows shorter than 14 um between macros are removed, since they would
# hold only end caps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source flow/slice/pdn.tcl
check_supplies
check_macro_supplies

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# East-edge partner of a west-edge pin, for the pairs wired straight
# across the vertical channel
proc partner {west} {
  foreach {pattern replacement} {
    {^fill_out_(.*)$}          {fill_\1}
    {^thru_fetch_credit$}      {fetch_credit}
    {^thru_fill_credit_in$}    {fill_credit}
    {^thru_fetch_(valid|bucket|entry)_in(.*)$} {fetch_\1\2}
    {^rsp_credit$}             {thru_rsp_credit}
    {^req_credit$}             {thru_req_credit_in}
    {^init_done$}              {thru_init_done_in}
    {^rsp_([a-z]+)(.*)$}       {thru_rsp_\1_in\2}
    {^req([01])_(.*)$}         {fwd\1_\2}
  } {
    if {[regsub $pattern $west $replacement east]} {
      return $east
    }
  }
  return ""
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# Bands from south to north: west pins with their partners, then pins
# that stand on one edge only
set bands {
  {{fill_out_*}                               {}}
  {{thru_fetch_valid_in thru_fetch_bucket_in* thru_fetch_entry_in* thru_fetch_credit
    thru_fill_credit_in}
   {thru_fetch_valid thru_fetch_bucket[*] thru_fetch_entry[*] thru_fetch_credit_in thru_fill_credit}}
  {{rsp_* req_credit init_done}
   {}}
  {{thru_rsp_valid thru_rsp_pipe thru_rsp_handle[*] thru_rsp_status[*] thru_rsp_queue[*]
    thru_req_credit thru_init_done thru_rsp_credit_in}
   {}}
  {{req0_*}                                   {}}
  {{req1_*}                                   {}}
}

set rows {}
set placed {}
foreach band $bands {
  lassign $band west_patterns east_only_patterns
  set west_only {}
  foreach west [port_names $west_patterns] {
    if {$west in $placed} {
      continue
    }
    set east [partner $west]
    if {$east ne "" && [llength [get_ports -quiet $east]]} {
      lappend rows [list $west $east]
      lappend placed $west $east
    } else {
      lappend west_only $west
      lappend placed $west
    }
  }
  set east_only [port_names $east_only_patterns]
  lappend placed {*}$east_only
  for {set i 0} {$i < max([llength $west_only], [llength $east_only])} {incr i} {
    lappend rows [list [lindex $west_only $i] [lindex $east_only $i]]
  }
}

# Track positions of a layer along x or y, in um
proc tracks {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set positions {}
  foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    lappend positions [expr {$position / double($dbu)}]
  }
  return $positions
}

# Candidate heights: every second track of the side pin layers, clear of
# the M6 straps, which are the slice's supply pins
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend strap_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

set slots {}
foreach layer $side_pin_layers {
  set index 0
  foreach y [tracks $layer y] {
    if {[incr index] % 2 || $y < $core_bottom + 0.5 || $y > $core_top - 0.5} {
      continue
    }
    set clear 1
    foreach span $strap_spans {
      if {$layer eq $supply_pin_layer && $y > [lindex $span 0] - 0.1 && $y < [lindex $span 1] + 0.1} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots [list $y $layer]
    }
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $rows] > [llength $slots]} {
  stop_flow "[llength $rows] pin rows do not fit into [llength $slots] slots"
}

set pin_length 0.500
set step [expr {double([llength $slots]) / [llength $rows]}]
for {set i 0} {$i < [llength $rows]} {incr i} {
  lassign [lindex $slots [expr {int($i * $step)}]] y layer
  lassign [lindex $rows $i] west east
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  if {$west ne ""} {
    place_pin -pin_name $west -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length $width] -placed_status
  }
  if {$east ne ""} {
    place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
      -pin_size [list $pin_length $width] -placed_status
  }
}

# South edge: the clock in the middle, controls beside it and one scan
# chain in each sixth of the width, each pin on the nearest track
set south_tracks [tracks $south_pin_layer x]
proc south_pin {name x} {
  global south_tracks south_pin_layer pin_length dbu
  set nearest [lindex $south_tracks 0]
  foreach track $south_tracks {
    if {abs($track - $x) < abs($nearest - $x)} {
      set nearest $track
    }
  }
  set width [expr {[[[[ord::get_db] getTech] findLayer $south_pin_layer] getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $nearest [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length] -placed_status
}

set middle [expr {$die_width / 2}]
south_pin clk $middle
south_pin reset [expr {$middle - 2.0}]
south_pin test_mode [expr {$middle + 2.0}]
south_pin scan_en [expr {$middle + 2.5}]
for {set bit 0} {$bit < 3} {incr bit} {
  south_pin "slice_id\[$bit\]" [expr {$middle - 3.0 - 0.5 * $bit}]
}
for {set chain 0} {$chain < 6} {incr chain} {
  set x [expr {$die_width * ($chain + 0.5) / 6}]
  south_pin "scan_in\[$chain\]" [expr {$x - 0.5}]
  south_pin "scan_out\[$chain\]" [expr {$x + 0.5}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  stop_flow "pins without a place: $unplaced"
}

# ----------------------------------------------------------------------
# Spare room
# ----------------------------------------------------------------------

# Partial blockages keep sites free for hold buffers and upsized drivers
# along the SRAM pin faces and beside the port registers
set face 3.0
set bank_top [expr {$bank_bottom + $data_height}]
set tag_top  [expr {$tag_bottom + 3 * $tag_pitch + $tag_height}]
set spare_regions [list \
  [list [expr {$word0_x - $halo - $face}] $bank_bottom [expr {$word0_x - $halo}] $bank_top] \
  [list [expr {$word1_x + $data_width + $halo}] $bank_bottom [expr {$word1_x + $data_width + $halo + $face}] $bank_top] \
  [list [expr {$word2_x - $halo - $face}] $bank_bottom [expr {$word2_x - $halo}] $bank_top] \
  [list [expr {$tag_x - $halo - $face}] $tag_bottom [expr {$tag_x - $halo}] $tag_top] \
  [list $core_left $core_bottom [expr {$core_left + $face}] $core_top] \
  [list [expr {$core_right - $face}] $core_bottom $core_right [expr {$bank_bottom - $halo}]]]
foreach region $spare_regions {
  create_blockage -region $region -max_density 60
}

# ----------------------------------------------------------------------
# Reports, database and early abstract
# ----------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core area      %.1f um2" $core_area]
puts $report [format "cells and taps %.1f um2" $cell_area]
puts $report [format "macros         %.1f um2 (%d)" $macro_area $macro_count]
puts $report [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "pin rows       %d of %d slots" [llength $rows] [llength $slots]]
close $report
puts [exec cat $::env(STAGE_DIR)/floorplan.rpt]

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
file mkdir [file dirname $::env(ABSTRACT)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
