# ----------------------------------------------------------------------
# slice_abstract.tcl
# Provisional slice abstract and timing view
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(SLICE_PORTS)
link_design fsc_slice

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set width  114.0
set height 134.0
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Bits of one port, lowest index first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "slice port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------
# West and east edge pins
# ----------------------------------------------------------------------

# Each row holds a west-edge port and its east-edge partner across the
# vertical channel, so both stand at one height. A dash leaves that edge
# empty in the row.
set edge_rows {
  {req0_valid           fwd0_valid}
  {req0_prefetch        fwd0_prefetch}
  {req0_handle          fwd0_handle}
  {req0_hash            fwd0_hash}
  {req0_key             fwd0_key}
  {req1_valid           fwd1_valid}
  {req1_prefetch        fwd1_prefetch}
  {req1_handle          fwd1_handle}
  {req1_hash            fwd1_hash}
  {req1_key             fwd1_key}
  {rsp_valid            thru_rsp_valid_in}
  {rsp_pipe             thru_rsp_pipe_in}
  {rsp_handle           thru_rsp_handle_in}
  {rsp_status           thru_rsp_status_in}
  {rsp_queue            thru_rsp_queue_in}
  {rsp_credit           thru_rsp_credit}
  {req_credit           thru_req_credit_in}
  {init_done            thru_init_done_in}
  {thru_rsp_valid       thru_fetch_valid}
  {thru_rsp_pipe        thru_fetch_entry}
  {thru_rsp_handle      thru_fetch_bucket}
  {thru_rsp_status      thru_fill_credit}
  {thru_rsp_queue       thru_fetch_credit_in}
  {thru_req_credit      -}
  {thru_init_done       -}
  {thru_rsp_credit_in   -}
  {thru_fetch_credit    fetch_credit}
  {thru_fetch_valid_in  fetch_valid}
  {thru_fetch_entry_in  fetch_entry}
  {thru_fetch_bucket_in fetch_bucket}
  {thru_fill_credit_in  fill_credit}
  {fill_out_valid       fill_valid}
  {fill_out_last        fill_last}
  {fill_out_slice       fill_slice}
  {fill_out_data        fill_data}
}

# Two M4 tracks a pin, from the north end downwards
set track_pitch 0.048
set track_start 0.012
set pin_pitch   [expr {2 * $track_pitch}]
set pin_length  0.240
set pin_width   0.024
set y [expr {$track_start + $track_pitch * floor(($height - 14.0 - $track_start) / $track_pitch)}]

foreach row $edge_rows {
  lassign $row west east
  set west_bits [expr {$west eq "-" ? {} : [port_bits $block $west]}]
  set east_bits [expr {$east eq "-" ? {} : [port_bits $block $east]}]
  set count [expr {max([llength $west_bits], [llength $east_bits])}]
  for {set i 0} {$i < $count} {incr i} {
    if {$i < [llength $west_bits]} {
      place_pin -pin_name [lindex $west_bits $i] -layer M4 \
        -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length $pin_width] -placed_status
    }
    if {$i < [llength $east_bits]} {
      place_pin -pin_name [lindex $east_bits $i] -layer M4 \
        -location [list [expr {$width - $pin_length / 2}] $y] \
        -pin_size [list $pin_length $pin_width] -placed_status
    }
    set y [expr {$y - $pin_pitch}]
  }
}
if {$y < 4.0} {
  error "edge pins run past the south end of the slice"
}

# ----------------------------------------------------------------------
# South edge pins
# ----------------------------------------------------------------------

# Clock at the centre, the rest on M5 tracks to either side
set m5_pitch 0.048
set centre   [expr {0.012 + $m5_pitch * round(($width / 2 - 0.012) / $m5_pitch)}]
place_pin -pin_name clk -layer M5 -location [list $centre [expr {$pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length] -placed_status

set south_ports {reset slice_id test_mode scan_en scan_in scan_out}
set x [expr {$centre - 40 * $m5_pitch}]
foreach port $south_ports {
  foreach bit [port_bits $block $port] {
    place_pin -pin_name $bit -layer M5 -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length] -placed_status
    set x [expr {$x - 4 * $m5_pitch}]
  }
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# M6 straps across the whole width at the pitch of the slice grid
set m6          [$tech findLayer M6]
set dbu         [$tech getDbUnitsPerMicron]
set strap_width 0.288
set strap_pitch 5.4
set strap_rows  {}
foreach {net_name offset type} {VDD 0.513 POWER VSS 3.213 GROUND} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set bpin [odb::dbBPin_create $bterm]
  for {set strap_y $offset} {$strap_y + $strap_width < $height} {set strap_y [expr {$strap_y + $strap_pitch}]} {
    lappend strap_rows $strap_y
    odb::dbBox_create $bpin $m6 0 [expr {round($strap_y * $dbu)}] \
      [expr {round($width * $dbu)}] [expr {round(($strap_y + $strap_width) * $dbu)}]
  }
  $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

# The slice routes M1 to M6 everywhere. A margin of 0.5 um is left open
# along the pin edges so that the top can reach the pins.
proc obstruct {block layer x1 y1 x2 y2} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set margin 0.5
foreach layer_name {M1 M2 M3} {
  obstruct $block [$tech findLayer $layer_name] 0 0 $width $height
}
obstruct $block [$tech findLayer M4] $margin 0 [expr {$width - $margin}] $height
obstruct $block [$tech findLayer M5] 0 $margin $width $height

# M6 between the supply straps
set gap_start 0.0
foreach strap_y [lsort -real $strap_rows] {
  obstruct $block $m6 0 $gap_start $width [expr {$strap_y - 0.1}]
  set gap_start [expr {$strap_y + $strap_width + 0.1}]
}
obstruct $block $m6 0 $gap_start $width $height

write_abstract_lef $out_dir/fsc_slice.lef

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# Arcs follow the slice's port budgets, counted from its clock pin with an
# ideal clock inside the slice: what the slice keeps of the 862 ps cycle
# is the setup of an input and the clock to output of an output at 5 fF.
# The slice's insertion delay is added as pin latency once its tree
# exists.
set setup_ps      284.0
set reset_setup   412.0
set tied_setup    812.0
set hold_ps       0.0
set clock_out_ps  284.0
set drive_ps_ff   1.6
set input_cap_ff  1.0
set clock_cap_ff  2.0

set lib [open $out_dir/fsc_slice.lib w]
puts $lib "library (fsc_slice_provisional) {"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  capacitive_load_unit (1,ff);"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  leakage_power_unit : \"1pW\";"
puts $lib "  nom_process : 1;"
puts $lib "  nom_temperature : 100;"
puts $lib "  nom_voltage : 0.63;"
puts $lib "  voltage_map (VDD, 0.63);"
puts $lib "  voltage_map (VSS, 0);"
puts $lib "  input_threshold_pct_rise : 50;"
puts $lib "  input_threshold_pct_fall : 50;"
puts $lib "  output_threshold_pct_rise : 50;"
puts $lib "  output_threshold_pct_fall : 50;"
puts $lib "  slew_lower_threshold_pct_rise : 10;"
puts $lib "  slew_lower_threshold_pct_fall : 10;"
puts $lib "  slew_upper_threshold_pct_rise : 90;"
puts $lib "  slew_upper_threshold_pct_fall : 90;"
puts $lib "  lu_table_template (load_table) {"
puts $lib "    variable_1 : total_output_net_capacitance;"
puts $lib "    index_1 (\"1, 100\");"
puts $lib "  }"

# Bus types by width
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index]} {
    dict set widths $base [expr {max($index + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}])}]
  }
}
foreach width_bits [lsort -unique -integer [dict values $widths]] {
  puts $lib "  type (bus_$width_bits) {"
  puts $lib "    base_type : array;"
  puts $lib "    data_type : bit;"
  puts $lib "    bit_width : $width_bits;"
  puts $lib "    bit_from : [expr {$width_bits - 1}];"
  puts $lib "    bit_to : 0;"
  puts $lib "    downto : true;"
  puts $lib "  }"
}

puts $lib "  cell (fsc_slice) {"
puts $lib "    area : [expr {$width * $height}];"
puts $lib "    dont_use : true;"
puts $lib "    dont_touch : true;"
puts $lib "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
puts $lib "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"

set fast [expr {$clock_out_ps - 4 * $drive_ps_ff}]
set slow [expr {$clock_out_ps + 95 * $drive_ps_ff}]
set done {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base $name
  set group pin
  if {[regexp {^(\w+)\[\d+\]$} $name -> base]} {
    set group bus
  }
  if {$base in $done} continue
  lappend done $base
  set direction [string tolower [$bterm getIoType]]
  puts $lib "    $group ($base) {"
  if {$group eq "bus"} {
    puts $lib "      bus_type : bus_[dict get $widths $base];"
  }
  puts $lib "      direction : $direction;"
  puts $lib "      related_power_pin : VDD;"
  puts $lib "      related_ground_pin : VSS;"
  if {$base eq "clk"} {
    puts $lib "      clock : true;"
    puts $lib "      capacitance : $clock_cap_ff;"
  } elseif {$direction eq "input"} {
    puts $lib "      capacitance : $input_cap_ff;"
    set setup [dict get [dict create $base $setup_ps reset $reset_setup slice_id $tied_setup] $base]
    foreach {type value} [list setup_rising $setup hold_rising $hold_ps] {
      puts $lib "      timing () {"
      puts $lib "        related_pin : \"clk\";"
      puts $lib "        timing_type : $type;"
      puts $lib "        rise_constraint (scalar) { values (\"$value\"); }"
      puts $lib "        fall_constraint (scalar) { values (\"$value\"); }"
      puts $lib "      }"
    }
  } else {
    puts $lib "      max_capacitance : 60;"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"clk\";"
    puts $lib "        timing_type : rising_edge;"
    foreach table {cell_rise cell_fall} {
      puts $lib "        $table (load_table) { values (\"$fast, $slow\"); }"
    }
    foreach table {rise_transition fall_transition} {
      puts $lib "        $table (load_table) { values (\"12, [expr {12 + 99 * 2 * $drive_ps_ff}]\"); }"
    }
    puts $lib "      }"
  }
  puts $lib "    }"
}
puts $lib "  }"
puts $lib "}"
close $lib
