# ----------------------------------------------------------------------
# hold_trim.tcl
# Delay cells on paths that miss setup, trimmed where hold can spare them
# ----------------------------------------------------------------------

# Hold is repaired on global routes, where setup still met. The detailed
# routes then take setup negative on some of those paths, and the delay
# cells stay: on run 86's final slice, 225 delay cells sat on the worst
# paths of the 323 endpoints that missed setup at SS, 48 of them with over
# 30 ps of hold slack at every corner (fwd1_handle[7], -72.2 ps at SS,
# passed an HB4xp67 of 102.8 ps with 44.0 ps of hold slack behind it).
#
# Each such cell steps down the HB ladder (HB4 to HB1) while the worst
# hold slack through it stays at the margin or above and its setup slack
# improves; a step that fails either is taken back. The caller sets the
# hold uncertainty that its hold repair uses, so that the trim keeps the
# same margin, and repairs hold after it, which adds no delay where setup
# would fail.
# Use: trim_hold_cells MARGIN_PS
proc trim_hold_cells {margin} {
  set ladder {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
  # Path ends lose their data once timing is updated, so every cell is
  # collected before the first change
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {[lsearch -exact $ladder $master] >= 0} {
        dict set candidates [get_full_name $inst] [get_full_name $pin]
      }
    }
  }
  set trimmed 0
  set steps 0
  dict for {name pin_name} $candidates {
    set inst  [get_cells $name]
    set pin   [get_pins $pin_name]
    set index [lsearch -exact $ladder [get_property [get_lib_cells -of_objects $inst] name]]
    set moved 0
    while {$index < [llength $ladder] - 1} {
      set kept  [lindex $ladder $index]
      set setup [get_property $pin slack_max]
      incr index
      replace_cell $inst [lindex $ladder $index]
      if {[get_property $pin slack_min] < $margin || [get_property $pin slack_max] <= $setup} {
        replace_cell $inst $kept
        break
      }
      incr steps
      set moved 1
    }
    incr trimmed $moved
  }
  puts "trim_hold_cells: [dict size $candidates] delay cells on paths that miss setup,\
 $trimmed trimmed by $steps steps"
  return $trimmed
}
