source $::env(RULES_TCL)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$block dbuToMicrons [$die dx]]
set height [$block dbuToMicrons [$die dy]]

# reserved tracks
puts "footprint: [rules_reserve_tracks] tracks reserved on $::rules_reserved_layer"

# partitions in the corners, pin edges to the spine
set corners {
  u_part_sw {R0 0}
  u_part_se {MY 0}
  u_part_nw {MX 1}
  u_part_ne {R180 1}
}
set partitions [get_cells -filter "ref_name == exec_partition"]
if {[llength $partitions] != 4} {
  error "footprint: [llength $partitions] partitions, 4 expected"
}
foreach partition $partitions {
  set name [get_name $partition]
  lassign [dict get $corners $name] orientation north
  set x [expr {$orientation in {MY R180} ? $width - $::core_margin - $::partition_width : $::core_margin}]
  set y [expr {$north ? $height - $::core_margin - $::partition_height : $::core_margin}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus LOCKED
}

# Over a partition the top uses M7 only. The abstract obstructs M1 to M6 over the partition's own core, and the ring
# between that and the partition's edge is blocked here, so that neither straps nor wires of the top enter it.
set tech [ord::get_db_tech]
foreach partition $partitions {
  set inst [$block findInst [get_name $partition]]
  set master [$inst getMaster]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} { lappend boxes $box }
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $right}] [expr {[$master getWidth] - $left}]] left right
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $top}] [expr {[$master getHeight] - $bottom}]] bottom top
  }
  set outline [$inst getBBox]
  set left [expr {[$outline xMin] + $left}]
  set right [expr {[$outline xMin] + $right}]
  set bottom [expr {[$outline yMin] + $bottom}]
  set top [expr {[$outline yMin] + $top}]
  set ring [list \
    [list [$outline xMin] [$outline yMin] $left [$outline yMax]] \
    [list $right [$outline yMin] [$outline xMax] [$outline yMax]] \
    [list $left [$outline yMin] $right $bottom] \
    [list $left $top $right [$outline yMax]]]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    foreach strip $ring {
      lassign $strip x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
    }
  }
}

# Memories of the spine stand in MY and R0 pairs, so that both pin edges of a pair face one channel. The outer edges
# of a pair have no pins and keep 2 um to the next macro.
proc place_pairs {master order x pitch} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $order]} {
    error "footprint: [llength $names] $master, [llength $order] expected"
  }
  set macro [[ord::get_db] findMaster $master]
  set macro_width [$block dbuToMicrons [$macro getWidth]]
  set macro_height [$block dbuToMicrons [$macro getHeight]]
  set y [expr {[$block dbuToMicrons [[$block getDieArea] yCenter]] - $macro_height / 2}]
  set halo [$block micronsToDbu $::env(MACRO_ROWS_HALO_X)]
  foreach index $order orientation {MY R0 MY R0} {
    if {$index eq ""} break
    set inst [$block findInst [lindex $names $index]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo $halo $halo $halo
    set x [expr {$x + $macro_width + ($orientation eq "MY" ? $pitch : 2.0)}]
  }
}

# queue macros at the west end, 10 um in from the edge, the west partitions' pair first
set pin_channel 8.0
place_pairs fakeregfile_128x64 {0 2 1 3} 10.0 $pin_channel

# staging macros at the east end, 10 um back from the edge
set staging [[ord::get_db] findMaster fakeram7_64x256]
set staging_width [$block dbuToMicrons [$staging getWidth]]
place_pairs fakeram7_64x256 {0 1} [expr {$width - 10.0 - 2 * $staging_width - $pin_channel}] $pin_channel
