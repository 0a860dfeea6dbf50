# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------

source flow/common/read_libs.tcl
source flow/slice/settings.tcl

read_db $::env(DESIGN_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc pass {message} {
  puts "PASS $message"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Placement adds buffers and resizes, so up to 8 points above the start
if {$utilization < $utilization_target - 2 || $utilization > $utilization_target + 8} {
  fault [format "utilization %.1f %% outside %d to %d %%" $utilization \
    [expr {$utilization_target - 2}] [expr {$utilization_target + 8}]]
} else {
  pass [format "utilization %.1f %%" $utilization]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set halo [expr {round(1.08 * $dbu)}]
set clear [expr {round(14.0 * $dbu)}]

foreach macro $macros {
  set before $faults
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fault "macro $name turned to $orient, off its M4 tracks"
    continue
  }
  set box [$macro getBBox]

  # Keep-out: no standard cell within the halo
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders} {
    fault "macro $name has $intruders cells inside its keep-out"
  }

  # The pin face looks at 14 um of rows, not at another macro
  if {$orient in {R0 MX}} {
    set face_x0 [expr {[$box xMin] - $clear}]
    set face_x1 [$box xMin]
  } else {
    set face_x0 [$box xMax]
    set face_x1 [expr {[$box xMax] + $clear}]
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > $face_x0 && [$obox xMin] < $face_x1 &&
        [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      fault "macro $name faces [$other getName] across less than 14 um"
    }
  }
  if {$faults == $before} {
    pass "macro $name $orient"
  }
}
if {[llength $macros] != 7} {
  fault "[llength $macros] macros, 7 expected"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {place} {
  global die
  lassign $place layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  return inside
}

# Port names without their bit index, by edge
set west_pins  {
  req0_valid req0_key req0_hash req0_handle req0_prefetch
  req1_valid req1_key req1_hash req1_handle req1_prefetch
  rsp_valid rsp_pipe rsp_handle rsp_status rsp_queue rsp_credit req_credit init_done
  thru_rsp_valid thru_rsp_pipe thru_rsp_handle thru_rsp_status thru_rsp_queue
  thru_req_credit thru_init_done thru_rsp_credit_in
  fill_out_valid fill_out_slice fill_out_last fill_out_data thru_fill_credit_in
  thru_fetch_valid_in thru_fetch_bucket_in thru_fetch_entry_in thru_fetch_credit
}
set east_pins  {
  fwd0_valid fwd0_key fwd0_hash fwd0_handle fwd0_prefetch
  fwd1_valid fwd1_key fwd1_hash fwd1_handle fwd1_prefetch
  thru_rsp_valid_in thru_rsp_pipe_in thru_rsp_handle_in thru_rsp_status_in thru_rsp_queue_in
  thru_req_credit_in thru_init_done_in thru_rsp_credit
  fill_valid fill_slice fill_last fill_data fill_credit thru_fill_credit
  fetch_valid fetch_bucket fetch_entry fetch_credit
  thru_fetch_valid thru_fetch_bucket thru_fetch_entry thru_fetch_credit_in
}
set south_pins {clk reset slice_id test_mode scan_en scan_in scan_out}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $name]
  set edge [edge_of $place]
  set layer [lindex $place 0]
  regsub {\[\d+\]$} $name "" base
  set expected none
  foreach side {west east south} {
    if {$base in [set ${side}_pins]} {
      set expected $side
    }
  }
  set layers [expr {$expected eq "south" ? [list $south_pin_layer] : $side_pin_layers}]
  if {$edge ne $expected || $layer ni $layers} {
    fault "pin $name on the $edge edge in $layer, planned $expected in $layers"
    incr misplaced
  }
  incr checked
}
if {!$misplaced} {
  pass "$checked pins on their edges and layers"
}

# Pairs across the vertical channel stand at one height, on one layer
set pairs {
  {^req([01])_(.*)$}            {fwd\1_\2}
  {^rsp_credit$}                {thru_rsp_credit}
  {^req_credit$}                {thru_req_credit_in}
  {^init_done$}                 {thru_init_done_in}
  {^rsp_([a-z]+)(.*)$}          {thru_rsp_\1_in\2}
  {^fill_out_(.*)$}             {fill_\1}
  {^thru_fetch_credit$}         {fetch_credit}
  {^thru_fetch_(valid|bucket|entry)_in(.*)$} {fetch_\1\2}
  {^thru_fill_credit_in$}       {fill_credit}
}
set paired 0
set broken 0
foreach bterm [$block getBTerms] {
  set west [$bterm getName]
  foreach {pattern replacement} $pairs {
    if {![regsub $pattern $west $replacement east]} {
      continue
    }
    set west_place [pin_place $west]
    set east_place [pin_place $east]
    if {$east_place eq {}} {
      fault "pin $west has no partner $east"
    } elseif {[lindex $west_place 0] ne [lindex $east_place 0] ||
              [lindex $west_place 2] != [lindex $east_place 2]} {
      fault "pins $west and $east stand at different heights or layers"
      incr broken
    }
    incr paired
    break
  }
}
if {$paired != 1028} {
  fault "$paired pin pairs found, 1028 expected"
} elseif {!$broken} {
  pass "$paired pin pairs at one height"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set limits [open signoff/fsc_slice.limits.toml r]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> top_supply_layer

proc layer_number {name} {
  return [string range $name 1 end]
}

set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
foreach {what layer limit} [list "signal routing" $signal_top $top_layer \
                                  "clock routing" $clock_top $top_layer \
                                  "supply pins" $supply_pin_layer $top_supply_layer] {
  if {[layer_number $layer] > [layer_number $limit]} {
    fault "$what reaches $layer, above $limit"
  } else {
    pass "$what up to $layer"
  }
}

set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > [layer_number $top_supply_layer]} {
        incr high
      }
    }
  }
}
if {$high} {
  fault "$high supply shapes above $top_supply_layer"
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set sync_flops {}
set list_file [open $::env(SYNC_FLOPS) r]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^[^/]+/\\?(\S+)$} [string trim $line] -> name]} {
    lappend sync_flops $name
  }
}
close $list_file

set flops 0
set scan_flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string map {\\ ""} [$inst getName]] ni $sync_flops} {
    lappend unscanned [$inst getName]
  }
}
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
if {[llength $unscanned]} {
  fault "[llength $unscanned] flops outside the synchronizers are not scan flops: [lrange $unscanned 0 4]"
} else {
  pass [format "scan flops %d of %d (%.1f %%), %d synchronizer flops" $scan_flops $flops $share [llength $sync_flops]]
}

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

set slvt_share_max 25.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$share > $slvt_share_max} {
  fault [format "SLVT share %.1f %% of %d cells, over %.0f %%" $share $cells $slvt_share_max]
} else {
  pass [format "SLVT share %.1f %% (%d of %d cells)" $share $slvt $cells]
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: clean"
