set block [ord::get_db_block]

# west partitions 0.5 um further west
foreach name {u_part_sw u_part_nw} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - [$block micronsToDbu 0.5]}] $y
}

# die 10 um taller
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$block micronsToDbu 10.0]}]]

# spine cells in front of u_part_nw unplaced
set north_west [[$block findInst u_part_nw] getBBox]
set reach [expr {[$north_west yMin] - [$block micronsToDbu 13.0]}]
set cleared 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED LEGAL} || [$box yMax] <= $reach || [$box yMin] >= [$north_west yMin]} continue
  if {[$box xMax] <= [$north_west xMin] || [$box xMin] >= [$north_west xMax]} continue
  $inst setPlacementStatus UNPLACED
  incr cleared
}
puts "damage: $cleared spine cells unplaced in front of u_part_nw"
