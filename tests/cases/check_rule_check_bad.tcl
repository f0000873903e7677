set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]

# supply stripe on a reserved track
set layer [$tech findLayer $::rules_reserved_layer]
set grid [$block findTrackGrid $layer]
set x [expr {$grid eq "NULL" ? [$die xCenter] : [lindex [$grid getGridX] [expr {40 * $::rules_reserved_every}]]}]
set supply [lindex [lmap net [$block getNets] {expr {[$net getSigType] eq "POWER" ? $net : [continue]}}] 0]
set half [expr {[$block micronsToDbu $::rules_reserved_width] / 2}]
set stripe [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $stripe $layer [expr {$x - $half}] [expr {[$die yMin] + 5000}] [expr {$x + $half}] [expr {[$die yMin] + 9000}] STRIPE
puts "damage: M7 stripe on [$supply getName] at x [$block dbuToMicrons $x]"

# padded cell against its neighbour
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set moved ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  foreach this [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    set cell [lindex $this 1]
    set neighbour [lindex $next 1]
    if {[[$cell getMaster] getName] ni $::rules_padded_masters || [$cell getPlacementStatus] ne "PLACED"} continue
    if {[[$neighbour getMaster] isBlock]} continue
    set gap [expr {[[$neighbour getBBox] xMin] - [[$cell getBBox] xMax]}]
    if {$gap <= 0} continue
    lassign [$cell getLocation] cell_x cell_y
    $cell setLocation [expr {$cell_x + $gap}] $cell_y
    set moved "[$cell getName] against [$neighbour getName]"
    break
  }
  if {$moved ne ""} break
}
puts "damage: moved $moved"

# M3 jog on the clock net
set clock [[$block findBTerm clk] getNet]
set wire [$clock getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $clock]
} else {
  $encoder append $wire
}
set y [expr {[$die yCenter] - [$die yCenter] % 270 + 135}]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$die xCenter] - 5000}] $y
$encoder addPoint [expr {[$die xCenter] + 5000}] $y
$encoder end
puts "damage: 10 um of M3 on [$clock getName]"

# M4 jog beside a partition clock pin, within 0.5 um of it
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "exec_partition"} continue
  set pin [$inst findITerm clk]
  break
}
set box [$pin getBBox]
set encoder [odb::dbWireEncoder]
set wire [[$pin getNet] getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create [$pin getNet]]
} else {
  $encoder append $wire
}
set y [expr {[$box yMin] - 100}]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [expr {[$box xMin] + 300}] $y
$encoder end
puts "damage: 0.3 um of M4 on [[$pin getNet] getName] beside [[$pin getInst] getName]/clk"
