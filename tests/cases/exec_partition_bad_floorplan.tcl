# A floorplan that breaks three of the partition's rules, for check_partition to fail on.
set block [ord::get_db_block]
set die [$block getDieArea]

# clock pin on the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {[$die xCenter] / double([$block getDbUnitsPerMicron])}] 0] -pin_size {0.024 0.48} \
  -force_to_die_boundary

# westmost bank turned, so that its pins face the core edge
set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set bank [lindex $banks 0 1]
$bank setPlacementStatus PLACED
$bank setOrient R0

# signal routing allowed up to M7
$block setMaxRoutingLayer [[[$block getTech] findLayer M7] getRoutingLevel]
