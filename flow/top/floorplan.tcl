# ----------------------------------------------------------------------
# floorplan.tcl
# Die, slice array, pins, scan flops and power grid
# ----------------------------------------------------------------------

source flow/common/checks.tcl
source flow/top/constraint_checks.tcl
source flow/common/read_libs.tcl
read_lef     $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

read_verilog $::env(NETLIST)
link_design  $::env(DESIGN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Round to a multiple of a pitch, in microns
proc snap_up {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-9)}]
}

proc snap_down {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-9)}]
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source flow/common/scan_swap.tcl
read_constraints $::env(SDC)

# ----------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------

set slice_master [$db findMaster fsc_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Slice origins sit on the M5 track pitch (0.048 um) in x. In y they sit
# on 8.64 um, the least common multiple of the row height and the M4 and
# M6 pitches (0.27, 0.048 and 0.064 um), so that the slice's side pins
# land on the top's tracks. M6 is right-way on-grid only, and rows on
# 2.16 um left the M6 pins of three rows 16 to 48 nm off the top's tracks
# (run 49: 6,215 M6 shorts and 1,907 bent M6 shapes at those pins).
set track_grid   0.048
set row_grid     8.64
set west_strip   30.0
set east_strip   18.0
set column_gap   12.0
set row_gap      2.0

set die_width  [expr {$west_strip + 2 * $slice_width + $column_gap + $east_strip}]
set die_height [expr {2 * $die_width}]

# The slice width is no multiple of the track pitch, so the east column
# is rounded down, which leaves the column channel just under 12 um
set column_x   [list [snap_up $west_strip $track_grid]]
lappend column_x [snap_down [expr {[lindex $column_x 0] + $slice_width + $column_gap}] $track_grid]
set row_pitch  [snap_up [expr {$slice_height + $row_gap}] $row_grid]
set south_strip [expr {$row_grid * floor(($die_height - 3 * $row_pitch - $slice_height) / $row_grid)}]
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [expr {$south_strip + $row * $row_pitch}]
}

# The rows start two rows above the die's edge. On the edge, the first
# row's VSS rail lay half outside the die and got no vias to the straps.
set core_bottom 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, west strip %.3f, east strip %.3f, south strip %.3f" \
  $die_width $die_height [lindex $column_x 0] \
  [expr {$die_width - [lindex $column_x 1] - $slice_width}] $south_strip]
puts [format "column channel %.3f um, row channel %.3f um" \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $slice_width}] [expr {$row_pitch - $slice_height}]]

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Slice s stands in column s mod 2 (0 west) and row s / 2 (0 south)
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice_$slice]
  if {$inst eq "NULL"} {
    stop_flow "slice instance u_slice_$slice not found"
  }
  set x [lindex $column_x [expr {$slice % 2}]]
  set y [lindex $row_y [expr {$slice / 2}]]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set macro_count [check_macros]
if {$macro_count != 8} {
  stop_flow "expected 8 macros, found $macro_count"
}

# Rows stop 1.08 um short of the slices in x and 0.54 um in y, which
# leaves the pin faces free for access
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------

# Channels carry only the clock and the grid, so the placer is kept out
# of them. The blockages are soft so that clock buffers can go in later.
set top_y [expr {[lindex $row_y 3] + $slice_height}]
for {set row 0} {$row < 3} {incr row} {
  set y0 [expr {[lindex $row_y $row] + $slice_height}]
  set y1 [lindex $row_y [expr {$row + 1}]]
  create_blockage -soft -region [list [lindex $column_x 0] $y0 \
    [expr {[lindex $column_x 1] + $slice_width}] $y1]
}
create_blockage -soft -region [list [expr {[lindex $column_x 0] + $slice_width}] $south_strip \
  [lindex $column_x 1] $top_y]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Lookup pins at mid-height of the west edge and host pins at mid-height
# of the east edge, on M4. The requests stand pipe 0 above pipe 1, and the
# results of both pipes below them, next to the result collector. With
# each pipe's results under its own requests, the collector settled
# between them and its output logic ran along the window (run 49). These
# and clk are placed fixed, because place_pins moves placed pins again.
# The lookup pins take four tracks a pin, so that they span the height of
# the window registers behind them and their nets enter the strip across
# it. At two tracks the nets of the outer entries ran along the strip and
# overflowed its vertical layers. The host pins take three tracks a pin:
# at one track they spanned only 32 um, and the strip's vertical layers
# overflowed by 1,036 over that span after the tree.
set host_pitch   0.144
set lookup_pitch 0.192
set pin_length 0.240
set pin_width  0.024

proc place_column {ports x y_centre pitch size} {
  set bits {}
  foreach pattern $ports {
    set found [get_ports $pattern]
    if {![llength $found]} {
      stop_flow "no port matches $pattern"
    }
    set names {}
    foreach port $found {
      lappend names [get_full_name $port]
    }
    lappend bits {*}[lsort -dictionary $names]
  }
  set y [expr {0.012 + 0.048 * round(($y_centre + [llength $bits] * $pitch / 2 - 0.012) / 0.048)}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer M4 -location [list $x $y] -pin_size $size
    set y [expr {$y - $pitch}]
  }
  return [llength $bits]
}

set lookup_ports {}
foreach pipe {lk0 lk1} {
  lappend lookup_ports ${pipe}_req_valid ${pipe}_req_ready ${pipe}_req_prefetch \
    ${pipe}_req_handle* ${pipe}_req_hash* ${pipe}_req_key*
}
foreach pipe {lk0 lk1} {
  lappend lookup_ports ${pipe}_rsp_valid ${pipe}_rsp_status* ${pipe}_rsp_queue* ${pipe}_rsp_handle*
}
set host_ports {host_fetch_valid host_fetch_ready host_fetch_data* \
  host_fill_valid host_fill_ready host_fill_last host_fill_data*}

set middle_y [expr {$die_height / 2}]
set pin_size [list $pin_length $pin_width]
set west_pins [place_column $lookup_ports [expr {$pin_length / 2}] $middle_y $lookup_pitch $pin_size]
set east_pins [place_column $host_ports [expr {$die_width - $pin_length / 2}] $middle_y $host_pitch $pin_size]

# Core clock at the foot of the column channel, where its trunk starts
set clock_x [expr {0.012 + 0.048 * round(([lindex $column_x 0] + $slice_width + $column_gap / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length]

# APB, resets, test and scan along the south edge, placed by the pin
# placer near their logic
set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(lk[01]_|host_|clk$)} $name]} {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 \
  -corner_avoidance 2.0
puts "pins: $west_pins west, $east_pins east, [expr {[llength $south_ports] + 1}] south"

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source flow/top/pdn.tcl
check_supplies

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------

check_top_constraints
report_design_area
write_db $::env(STAGE_DIR)fsc_top.odb
