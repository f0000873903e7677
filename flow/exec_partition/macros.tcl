set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# bank halves, low (lanes 0 to 3) west and high (lanes 4 to 7) east, banks 0 to 3 from the west
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {\\?\[([0-3])\\?\]\.u_(low|high)\.} [$inst getName] -> bank half]} {
    error "macros: [$inst getName] is no bank half"
  }
  lappend slots [list [expr {($half eq "high" ? 4 : 0) + $bank}] $inst]
}
if {[llength $slots] != 8} { error "macros: [llength $slots] bank halves, 8 expected" }

# One row along the south edge, in MY and R0 pairs whose pin edges face across an 8 um channel.
# The outer pairs touch the core's sides, which no pin faces, and the width left over goes to
# the gaps between pairs, where the macros' backs face logic.
set width [[[lindex $slots 0 1] getMaster] getWidth]
set pair_width [expr {2 * $width + round(8.0 * $dbu)}]
set pair_pitch [expr {$pair_width + ([$core dx] - 4 * $pair_width) / 3}]
foreach slot [lsort -integer -index 0 $slots] {
  lassign $slot index inst
  set pair_left [expr {[$core xMin] + ($index / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $pair_width - $width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {[$core yMin] / double($dbu)}]] \
    -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# halos as wide as the row cut, and soft blockages that keep logic out of the pin channels but let buffers in
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach slot $slots {
  odb::dbBox_create [lindex $slot 1] $keepout_x $keepout_y $keepout_x $keepout_y
}
foreach pair {0 1 2 3} {
  set west [lindex [lsearch -inline -index 0 -integer $slots [expr {2 * $pair}]] 1]
  set east [lindex [lsearch -inline -index 0 -integer $slots [expr {2 * $pair + 1}]] 1]
  set blockage [odb::dbBlockage_create $block [expr {[[$west getBBox] xMax] + $keepout_x}] [$core yMin] \
    [expr {[[$east getBBox] xMin] - $keepout_x}] [[$east getBBox] yMax]]
  $blockage setSoft
}
