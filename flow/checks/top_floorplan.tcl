set database $::env(FLOORPLAN_DATABASE)
if {![file readable $database]} {
  puts "top_floorplan: missing $database"
  exit 2
}
read_db $database
if {[info exists ::env(FLOORPLAN_DAMAGE)] && $::env(FLOORPLAN_DAMAGE) ne ""} {
  puts "top_floorplan: applying [file tail $::env(FLOORPLAN_DAMAGE)]"
  source $::env(FLOORPLAN_DAMAGE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0
proc verdict {name ok text} {
  puts [format "top_floorplan %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}
proc um {value} { return [[ord::get_db_block] dbuToMicrons $value] }

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio / 1.1 - 1.0) <= 0.01}] \
  [format "%.3f x %.3f um, ratio %.4f:1, target 1.1:1 within 1%%" [um [$die dx]] [um [$die dy]] $ratio]

# partitions in a 2x2 array
set names {u_part_sw u_part_se u_part_nw u_part_ne}
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "exec_partition"} { dict set found [$inst getName] [$inst getBBox] }
}
if {[lsort [dict keys $found]] ne [lsort $names]} {
  puts "top_floorplan: partitions [dict keys $found], expected $names"
  exit 2
}
lassign [lmap name $names {dict get $found $name}] sw se nw ne
if {[$sw xMax] > [$se xMin] || [$nw xMax] > [$ne xMin] || [$sw yMax] > [$nw yMin] || [$se yMax] > [$ne yMin]} {
  puts "top_floorplan: the partitions do not form a 2x2 array"
  exit 2
}

# centre channel between the columns
set limit 12.0
foreach {west east} {u_part_sw u_part_se u_part_nw u_part_ne} {
  set width [um [expr {[[dict get $found $east] xMin] - [[dict get $found $west] xMax]}]]
  verdict "centre-[string index $west end-1]" [expr {$width <= $limit}] \
    [format "%.3f um between %s and %s, limit %.0f" $width $west $east $limit]
}

# Along the spine, the plain channel in front of a partition reaches from its spine-facing edge to the nearest
# placed cell or macro of the spine across the partition's width.
set spine_low [expr {min([$sw yMax], [$se yMax])}]
set spine_high [expr {max([$nw yMin], [$ne yMin])}]
set nearest {}
foreach name $names { dict set nearest $name [expr {$spine_high - $spine_low}] }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "exec_partition" || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set cell [$inst getBBox]
  if {[$cell yMax] <= $spine_low || [$cell yMin] >= $spine_high} continue
  dict for {name part} $found {
    if {[$cell xMax] <= [$part xMin] || [$cell xMin] >= [$part xMax]} continue
    set distance [expr {[string match u_part_s* $name] ? [$cell yMin] - [$part yMax] : [$part yMin] - [$cell yMax]}]
    if {$distance < [dict get $nearest $name]} { dict set nearest $name $distance }
  }
}
foreach name $names {
  set width [um [dict get $nearest $name]]
  verdict "spine-[string range $name end-1 end]" [expr {$width <= $limit}] \
    [format "%.3f um from %s to the nearest spine cell, limit %.0f" $width $name $limit]
}
puts [format "top_floorplan spine          %.3f um between the partition rows, from y %.3f" \
  [um [expr {$spine_high - $spine_low}]] [um $spine_low]]

if {$failures} {
  puts "top_floorplan: FAIL"
  exit 1
}
puts "top_floorplan: PASS"
