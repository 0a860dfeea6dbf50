# ----------------------------------------------------------------------
# units.tcl
# Placement guidance for the top's units
# ----------------------------------------------------------------------

# Only registers keep their RTL names after flattening. Each unit's
# registers are seeded into their place in the strips before the timing
# driven placement, which then starts from there. Fences were tried, but
# the global placer diverges on regions (GPL-0305) and legalization
# cannot clear the unnamed logic out of them.

proc unit_registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend found $inst
        incr matched
      }
    }
    if {!$matched} {
      stop_flow "no register matches $pattern"
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Registers go to their nearest box and are spread over it in the order
# that the global placer gave them, so legalization moves them little
proc move_into {insts boxes} {
  set members [lrepeat [llength $boxes] {}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 0
    set index 0
    foreach box $boxes {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [concat [lindex $members $best] [list $inst]]
  }
  foreach box $boxes group $members {
    if {![llength $group]} continue
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set xs [lmap inst $group {lindex [$inst getLocation] 0}]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set min_x [tcl::mathfunc::min {*}$xs]
    set min_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $min_x, 1)}]
    set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $min_y, 1)}]
    set room_x [expr {$x1 - $x0 - [ord::microns_to_dbu 2.0]}]
    set room_y [expr {$y1 - $y0 - [ord::microns_to_dbu 1.0]}]
    foreach inst $group x $xs y $ys {
      $inst setLocation [expr {$x0 + round(double($x - $min_x) / $span_x * $room_x)}] \
        [expr {$y0 + round(double($y - $min_y) / $span_y * $room_y)}]
    }
  }
}

proc seed {name insts boxes strip} {
  move_into $insts $boxes
  set ::unit_boxes($name) [list $insts $strip]
  puts [format "unit %-8s %5d registers %7.1f um2 seeded in %s" $name [llength $insts] \
    [cell_area $insts] $boxes]
}

# Share of each unit's registers in its strip and their span in y, after
# placement, with the first registers found outside
proc report_units {} {
  foreach name [lsort [array names ::unit_boxes]] {
    lassign $::unit_boxes($name) insts strip
    lassign [lmap value $strip {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set outside {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend outside [format "%s (%.1f, %.1f)" [$inst getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      lappend ys [ord::dbu_to_microns $y]
    }
    set share [expr {100.0 - 100.0 * [llength $outside] / [llength $insts]}]
    puts [format "unit %-8s %5d registers, %5.1f %% in the strip, y %.1f to %.1f um" $name \
      [llength $insts] $share [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    foreach entry [lrange $outside 0 4] {
      puts "  outside: $entry"
    }
  }
}

# Strip edges from the placed slices
proc slice_box {slice} {
  set box [[[ord::get_db_block] findInst u_slice_$slice] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set die          [[ord::get_db_block] getDieArea]
set die_width    [ord::dbu_to_microns [$die xMax]]
set die_height   [ord::dbu_to_microns [$die yMax]]
set south_y      [lindex [slice_box 0] 1]
set north_y      [lindex [slice_box 6] 3]
set middle_y     [expr {$die_height / 2}]
set west_x1      [expr {[lindex [slice_box 0] 0] - 1.08}]
set east_x0      [expr {[lindex [slice_box 1] 2] + 1.08}]

set west_strip   [list 0 0 $west_x1 $die_height]
set east_strip   [list $east_x0 0 $die_width $die_height]
set south_strip  [list 0 0 $die_width $south_y]

set seed_width   15.0
set seed_density 0.6

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers that face a pin are packed into rows beside it, in the order
# of their pins, and fixed there during global placement. They are freed
# again for legalization, which then moves them by a few sites only.
set row_height 0.27
set site_width 0.054
set port_registers {}

proc pin_y {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "no port $name"
  }
  return [pin_y $bterm]
}

# Packs the registers into rows between x0 and x1 at the given density,
# lowest target first, centred on the mean target height
proc pack_registers {name pairs x0 x1 density} {
  set pairs [lsort -real -index 1 $pairs]
  set room [expr {$x1 - $x0}]
  set rows {}
  set row {}
  set used 0.0
  set sum 0.0
  foreach pair $pairs {
    lassign $pair inst target
    set width [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] / $density}]
    if {$used + $width > $room && [llength $row]} {
      lappend rows $row
      set row {}
      set used 0.0
    }
    lappend row [list $inst $width]
    set used [expr {$used + $width}]
    set sum [expr {$sum + $target}]
  }
  lappend rows $row
  set middle [expr {$sum / [llength $pairs]}]
  set y [expr {$::row_height * round(($middle - [llength $rows] * $::row_height / 2) / $::row_height)}]
  set y_start $y
  foreach row $rows {
    set x $x0
    foreach member $row {
      lassign $member inst width
      set site_x [expr {$::site_width * ceil($x / $::site_width)}]
      $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      lappend ::port_registers $inst
      set x [expr {$x + $width}]
    }
    set y [expr {$y + $::row_height}]
  }
  puts [format "port registers %-9s %5d in %3d rows, x %.1f to %.1f, y %.1f to %.1f um" $name \
    [llength $pairs] [llength $rows] $x0 $x1 $y_start $y]
}

# Pairs of register and target height, from the register name. Each rule
# gives a pattern whose group is the bit index, the pin's base name, its
# width and the proc that finds its height. An index past the width wraps,
# as in the window's entry arrays.
proc register_targets {rules} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern pin_base width locate} $rules {
      if {![regexp $pattern $name -> index]} continue
      if {$width > 1} {
        set pin "${pin_base}\[[expr {$index % $width}]\]"
      } else {
        set pin $pin_base
      }
      lappend pairs [list $inst [{*}$locate $pin]]
      break
    }
  }
  return $pairs
}

# ----------------------------------------------------------------------
# West strip
# ----------------------------------------------------------------------

# Lookup edge: the port registers, the window entries behind them, ready
# and result registers beside the pins. Every lookup pin drives one flop of
# its pipe's port register, whose slice bits of the hash stand in the
# dispatcher. Left to the seeds, the 2,000 entry flops settled in the
# middle of the strip, and the placed top overflowed by 13,000 there. The
# window keeps 29 hash bits an entry, as the slice bits are kept apart.
set lookup_rules {}
foreach pipe {0 1} {
  set rules {
    {^u_dispatch\.u_window_P\.entry_key\[(\d+)\]_reg$}     lkP_req_key      304
    {^u_dispatch\.u_window_P\.entry_hash\[(\d+)\]_reg$}    lkP_req_hash     29
    {^u_dispatch\.u_window_P\.entry_handle\[(\d+)\]_reg$}  lkP_req_handle   16
    {^u_dispatch\.u_window_P\.port_key_q\[(\d+)\]_reg$}    lkP_req_key      304
    {^u_dispatch\.u_window_P\.port_hash_q\[(\d+)\]_reg$}   lkP_req_hash     32
    {^u_dispatch\.portP_slice\[(\d+)\]_reg$}               lkP_req_hash     32
    {^u_dispatch\.u_window_P\.port_handle_q\[(\d+)\]_reg$} lkP_req_handle   16
    {^u_dispatch\.u_window_P\.port_prefetch_q_reg()$}      lkP_req_prefetch 1
    {^u_dispatch\.u_window_P\.pin_valid_q_reg()$}          lkP_req_valid    1
    {^lkP_req_ready_reg()$}                               lkP_req_ready  1
    {^lkP_rsp_handle\[(\d+)\]_reg$}                       lkP_rsp_handle 16
    {^lkP_rsp_queue\[(\d+)\]_reg$}                        lkP_rsp_queue  12
    {^lkP_rsp_status\[(\d+)\]_reg$}                       lkP_rsp_status 2
    {^lkP_rsp_valid_reg()$}                               lkP_rsp_valid  1
  }
  foreach {pattern pin width} [string map [list P $pipe] $rules] {
    lappend lookup_rules $pattern $pin $width port_y
  }
}

# The port reset synchronizer gates the four lookup handshake outputs and
# the two on the host edge. It stands among the lookup registers at the
# mean height of the four lookup pins, whose budget is the tighter one, so
# that its clock comes from the same band as theirs. Left to the placer,
# it settled in the column channel on that channel's own late root, 65.6 ps
# from the port registers' mean arrival at SS, and its path to
# lk0_rsp_valid missed the output budget by 114.9 ps (run 109).
proc lookup_handshake_y {unused} {
  set ys [lmap name {lk0_req_ready lk1_req_ready lk0_rsp_valid lk1_rsp_valid} {port_y $name}]
  return [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
lappend lookup_rules {^u_port_reset_sync\.(?:first|second)_stage_n_reg()$} handshake 1 lookup_handshake_y
# Packed at half density, since at 0.7 the strip's vertical layers
# overflowed around the two blocks in the first global route
set lookup_edge 14.5
pack_registers lookup [register_targets $lookup_rules] 0.6 $lookup_edge 0.5

# Request register of each pipe beside its own window, at the height of
# the lookup pin of the same field. The pick then runs across the strip,
# and the bus to the four west slices is the only traffic along it. One
# block of both pipes at the slices' mean height drew some 460 pick nets
# along the strip and overflowed M3 and M5 there.
set request_x0 [expr {$lookup_edge + 0.6}]
set request_x1 [expr {$request_x0 + 5.4}]
foreach pipe {0 1} {
  set rules {
    {^reqP_key\[(\d+)\]_reg$}    lkP_req_key      304
    {^reqP_hash\[(\d+)\]_reg$}   lkP_req_hash     32
    {^reqP_handle\[(\d+)\]_reg$} lkP_req_handle   16
    {^reqP_valid_reg()$}         lkP_req_valid    1
    {^reqP_prefetch_reg()$}      lkP_req_prefetch 1
  }
  set request_rules {}
  foreach {pattern pin width} [string map [list P $pipe] $rules] {
    lappend request_rules $pattern $pin $width port_y
  }
  pack_registers request$pipe [register_targets $request_rules] $request_x0 $request_x1 0.5
}

# ----------------------------------------------------------------------
# East strip
# ----------------------------------------------------------------------

# Fill edge registers and the fetch output register beside the host pins,
# packed at half density so that the block spans most of the pins' height
set host_rules {
  {^u_distribute\.(?:head|skid)_data_q\[(\d+)\]_reg$} host_fill_data  256 port_y
  {^u_distribute\.(?:head|skid)_last_q_reg()$}          host_fill_last  1   port_y
  {^u_distribute\.(?:head|skid)_valid_q_reg()$}         host_fill_valid 1   port_y
  {^host_fill_ready_reg()$}                             host_fill_ready 1   port_y
  {^host_fetch_data\[(\d+)\]_reg$}                    host_fetch_data 72  port_y
  {^host_fetch_valid_reg()$}                            host_fetch_valid 1  port_y
}
pack_registers host [register_targets $host_rules] [expr {$east_x0 + 0.6}] [expr {$die_width - 0.6}] 0.35

# ----------------------------------------------------------------------
# Event counters
# ----------------------------------------------------------------------

# Each counter adds its event in the cycle that the event register is
# loaded, so the lookup and result counters (0 to 4) stand in the west
# strip below the window and the fetch and message counters
# (5 to 7) in the east strip below the host registers. The west counters
# stand 150 um below the middle, clear of the window. At 85 um the strip
# overflowed from 220 to 300 um, just above them. A read selects
# among each group into a value register beside it, and only those
# registers' outputs cross the die, a cycle later.
set counter_pairs {west {} east {}}
foreach inst [unit_registers {u_registers.counter* u_registers.g_counter* u_registers.*_value_q*}] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_registers\.counter\[(\d+)\]_reg$} $name -> bit]} {
    set counter [expr {$bit / 32}]
    set order [expr {$bit % 32 + 1}]
  } elseif {[regexp {^u_registers\.g_counter\[(\d+)\]\.} $name -> counter]} {
    set order 0
  } elseif {[regexp {^u_registers\.west_value_q\[(\d+)\]_reg$} $name -> bit]} {
    set counter 4.0
    set order [expr {$bit + 33}]
  } elseif {[regexp {^u_registers\.east_value_q\[(\d+)\]_reg$} $name -> bit]} {
    set counter 7.0
    set order [expr {$bit + 33}]
  } else {
    continue
  }
  if {$counter <= 4} {
    dict lappend counter_pairs west [list $inst [expr {$middle_y - 150.0 + $counter + $order / 64.0}]]
  } else {
    dict lappend counter_pairs east [list $inst [expr {$middle_y - 30.0 + $counter + $order / 64.0}]]
  }
}
pack_registers counters [dict get $counter_pairs west] [expr {$lookup_edge + 0.6}] [expr {$west_x1 - 0.6}] 0.6
pack_registers counters [dict get $counter_pairs east] [expr {$east_x0 + 0.6}] [expr {$die_width - 0.6}] 0.6

# The value register of the configuration read stands in the south strip
# under the column channel, beside the response register that joins it
# with the counter groups' value registers. Only seeded there, it settled
# in the column channel beside row 0 in run 50, and the nets from there to
# both strips crossed the slices, where no horizontal layer is free
# (1,407 overflow over the slices).
set value_pairs [lmap inst [unit_registers {u_registers.register_value_q*}] {
  list $inst [expr {$south_y / 2}]
}]
pack_registers value $value_pairs [expr {$die_width / 2 - 15.0}] [expr {$die_width / 2 + 15.0}] 0.5

# The register block's copy of the sweep status feeds the access check,
# whose write strobe clears the counters in both strips. It stands beside
# the value register, since its own input comes from the row registers in
# the west strip and has a whole cycle through one AND. Only seeded with
# the block, it settled in the west strip beside the row registers, 340 um
# from the block, and missed setup at the east counters' clock gates by
# 214.4 ps (run 109; seeded in the south strip alone, run 111, the same).
set status_pairs [lmap inst [unit_registers {sweep_done_registers_q_reg}] {
  list $inst [expr {$south_y / 2}]
}]
pack_registers status $status_pairs [expr {$die_width / 2 + 15.6}] [expr {$die_width / 2 + 18.6}] 0.5

# ----------------------------------------------------------------------
# Unit seeds
# ----------------------------------------------------------------------

proc free_registers {patterns} {
  return [lmap inst [unit_registers $patterns] {
    expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst}
  }]
}

proc pin_span {pattern} {
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend ys [pin_y $bterm]
    }
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Pick logic of the dispatcher beside the window, at the middle of the
# request pins
lassign [pin_span lk?_req_*] request_y0 request_y1
set dispatch_y0 [expr {($request_y0 + $request_y1) / 2 - 60.0}]
set dispatch_y1 [expr {($request_y0 + $request_y1) / 2 + 60.0}]
seed dispatch [free_registers {u_dispatch.*}] [list [list 0 $dispatch_y0 $seed_width $dispatch_y1]] $west_strip

# The collector is seeded under the result pins, off the span of the
# window and the request registers, so that along that span the strip
# carries little beyond the request bus and the results of the upper
# slices. Seeded above and below the window, it settled across the
# window's lower half, and the strip overflowed by 1,136 there after the
# tree (run 49). Its 1,158 registers and their logic take about 45 um of
# the strip. Packed there, by slice or by bit, its logic crowded the rows
# between the block and the result registers, and the placed top
# overflowed there by 2,577 and 1,216 (runs 51 and 52).
set collector_height 45.0
set result_y0 [lindex [pin_span lk?_rsp_*] 0]
seed collect [free_registers {u_collect.*}] [list \
  [list 0 [expr {$result_y0 - $collector_height}] $west_x1 $result_y0]] $west_strip

seed host [free_registers {u_fetch.* u_distribute.*}] [list \
  [list $east_x0 $south_y $die_width $north_y]] $east_strip

seed south [free_registers {u_apb_bridge.* u_registers.* apb_*}] [list \
  [list 0 0 $die_width [expr {$south_y - 0.54}]]] $south_strip

# Port registers are fixed only while the global placer runs
proc release_port_registers {} {
  foreach inst $::port_registers {
    $inst setPlacementStatus PLACED
  }
}
