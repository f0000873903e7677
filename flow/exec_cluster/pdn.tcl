source $::env(RULES_TCL)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$block dbuToMicrons [$core xMin]]

# spine rails and straps, and the mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 lines take only the middle track of a group of four. The grid generator drops a line next to a reserved track,
# and a wider line would not keep its spacing. The top grid uses every fourth group, VDD and VSS in turn, which are
# the groups that the pin placement leaves free.
set tracks [[$block findTrackGrid [[$block getTech] findLayer M7]] getGridX]
set every $::rules_reserved_every
set track [$block dbuToMicrons [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set group [expr {$every * $track}]
set middle [$block dbuToMicrons [lindex $tracks [expr {$every / 2}]]]
set line 0.032
set first [expr {$middle + ceil(($core_left - $middle) / ($every * $group)) * $every * $group}]
add_pdn_stripe -grid top -layer M7 -width $line -spacing [expr {$every * $group - $line}] \
  -pitch [expr {2 * $every * $group}] -offset [expr {$first - $core_left}]

# M8 and M9 straps stay under 0.5 um, where the spacing table allows 0.04 um, so each layer is 92% metal. They are
# centred in the core, so that no strap reaches past it and every M7 line runs through its last via.
proc centred_offset {span width spacing} {
  set step [expr {$width + $spacing}]
  set count [expr {int(floor(($span - $width) / $step)) + 1}]
  return [expr {($span - ($count - 1) * $step - $width) / 2 + $width / 2}]
}
set mesh_width 0.48
set mesh_spacing 0.04
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [centred_offset [$block dbuToMicrons [$core dy]] $mesh_width $mesh_spacing]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [centred_offset [$block dbuToMicrons [$core dx]] $mesh_width $mesh_spacing]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 corridors of the north register port and the south clock pin, 1 um either side of their pins
set corridors {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach side {north south} {
  set low 1e9
  set high -1e9
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {($side eq "north") != ([$box yMin] > $die_middle)} continue
        set low [expr {min($low, [$block dbuToMicrons [$box xMin]] - 1.0)}]
        set high [expr {max($high, [$block dbuToMicrons [$box xMax]] + 1.0)}]
      }
    }
  }
  if {$low < $high} { lappend corridors [list $low $high] }
}
if {[llength $corridors] != 2} { error "pdn: the M7 pins of the register port and the clock are not placed" }

# The partitions' supply pins are their M6 straps. Over a partition its own grid replaces the top grid's M7 and
# puts a line on the middle track of every group outside the corridors. No point of a pin strap is then more than
# 0.39 um from a via of its net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "exec_partition"} continue
  set origin [$block dbuToMicrons [[$inst getBBox] xMin]]
  set left $origin
  set right [$block dbuToMicrons [[$inst getBBox] xMax]]
  foreach corridor $corridors {
    lassign $corridor low high
    if {$high < $left || $low > $right} continue
    if {$low + $high < $left + $right} {
      set left [expr {max($left, $high)}]
    } else {
      set right [expr {min($right, $low)}]
    }
  }
  set name [string map {u_part_ part_} [$inst getName]]
  define_pdn_grid -name $name -macro -instances [$inst getName] -voltage_domains CORE -halo {0 0 0 0}

  # VDD and VSS groups in a period of eight, 4 and 8 lined up with the top grid's lines
  set period [expr {2 * $every * $group}]
  foreach {power ground} {1 2 3 5 4 8 6 7} {
    set start [expr {$middle + $power * $group}]
    set start [expr {$start + ceil(($left - $start) / $period) * $period}]
    set spacing [expr {($ground - $power) * $group - $line}]
    set count [expr {int(floor(($right - $start - $spacing - 2 * $line) / $period)) + 1}]
    add_pdn_stripe -grid $name -layer M7 -width $line -spacing $spacing -pitch $period \
      -offset [expr {$start - $origin}] -number_of_straps $count
  }
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# The memories' supply pins run along M4 under the spine's M5 straps.
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_64x256} -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
