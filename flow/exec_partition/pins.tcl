set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]

# port names of a bus, lowest bit first
proc bits {name} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $name || [string match "${name}\\\[*" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# evenly spread along the north edge between two x positions, each on an M5 track
proc place_group {names from to top origin pitch dbu} {
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double($top) / $dbu}]] \
      -pin_size {0.024 0.48} -force_to_die_boundary
    incr index
  }
}

# control in the middle, clock at the center
set west_control [concat [bits mem_valid] [bits mem_ready] [bits mem_tag] \
  [bits ret_valid] [bits ret_ready] [bits ret_warp] [bits ret_reg] [bits ret_beat] \
  [bits act_valid] [bits act_slot] [bits act_warp] [bits act_release] [bits swap_valid] [bits swap_slot] \
  [bits warp_waiting] [bits evt_issue] [bits evt_conflict] [bits evt_swap] [bits cfg_enable] [bits cfg_partition]]
set east_control [concat [bits op_valid] [bits op_slot] [bits op_warp] [bits op_data] [bits op_credit] \
  [bits rst_n] [bits scan_en]]
set control_pitch [expr {5 * $track_pitch}]
set center [expr {$track_origin + round(([$die xCenter] - $track_origin) / double($track_pitch)) * $track_pitch}]
set top [$die yMax]
set west_end [expr {$center - ([llength $west_control] + 0.5) * $control_pitch}]
set east_end [expr {$center + ([llength $east_control] + 0.5) * $control_pitch}]
place_group $west_control $west_end [expr {$center - $control_pitch / 2}] $top $track_origin $track_pitch $dbu
place_group [bits clk] [expr {$center - $control_pitch / 2}] [expr {$center + $control_pitch / 2}] $top $track_origin $track_pitch $dbu
place_group $east_control [expr {$center + $control_pitch / 2}] $east_end $top $track_origin $track_pitch $dbu

# lanes 0 to 3 west of the control, 4 to 7 east, each above its slice with an eighth of the scan chains
set mem_data [bits mem_data]
set ret_data [bits ret_data]
set scan_in [bits scan_in]
set scan_out [bits scan_out]
set margin [expr {2 * $dbu}]
set west_slot [expr {($west_end - $margin - [$die xMin]) / 4.0}]
set east_slot [expr {([$die xMax] - $margin - $east_end) / 4.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set low [expr {32 * $lane}]
  set first [expr {$lane * [llength $scan_in] / 8}]
  set last [expr {($lane + 1) * [llength $scan_in] / 8 - 1}]
  set names [concat [lrange $ret_data $low $low+31] [lrange $mem_data $low $low+31] \
    [lrange $scan_in $first $last] [lrange $scan_out $first $last]]
  if {$lane < 4} {
    set from [expr {[$die xMin] + $margin + $lane * $west_slot}]
    set to [expr {$from + $west_slot}]
  } else {
    set from [expr {$east_end + ($lane - 4) * $east_slot}]
    set to [expr {$from + $east_slot}]
  }
  place_group $names $from $to $top $track_origin $track_pitch $dbu
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports have no place on the north edge: [lrange $unplaced 0 19]" }
