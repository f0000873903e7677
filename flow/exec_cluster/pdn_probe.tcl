# usage: PROBE_ODB=DB PROBE_OUT=DIR RULES_TCL=FILE PDN_TCL=FILE openroad -exit pdn_probe.tcl
# Builds the top's power grid again on a database of any stage and writes DIR/grid.odb, for bumps.tcl and
# pdn_drop.tcl. Signal wires are removed first, as they would not be there when the floorplan stage builds it.
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set out $::env(PROBE_OUT)
file mkdir $out

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# old grid and supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
}

# The floorplan stage lays the reserved M7 tracks down before the grid, and the grid generator keeps clear of them.
source $::env(RULES_TCL)
set reserved [$block findTrackGrid [[$block getTech] findLayer $::rules_reserved_layer]]
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $::rules_reserved_layer} { incr blocked }
}
if {!$blocked} { rules_reserve_tracks }

source $::env(PDN_TCL)
pdngen

# grid checks
foreach name {VDD VSS} {
  check_power_grid -net $name -error_file $out/$name.grid.rpt
}

# M7 tracks under the supply wires, across the spine and across the south partitions
set layer [[$block getTech] findLayer $::rules_reserved_layer]
set half [expr {[$block micronsToDbu $::rules_reserved_width] / 2}]
set tracks [$reserved getGridX]
set die [$block getDieArea]
foreach {place y} [list spine [expr {([$die yMin] + [$die yMax]) / 2}] partitions [expr {[$die yMax] / 4}]] {
  set taken {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMin] > $y || [$box yMax] < $y} continue
        foreach track $tracks {
          if {$track + $half > [$box xMin] && $track - $half < [$box xMax]} { dict set taken $track $name }
        }
      }
    }
  }
  set share [format %.1f [expr {100.0 * [dict size $taken] / [llength $tracks]}]]
  puts "probe: M7 supply lines over the $place take [dict size $taken] of [llength $tracks] tracks ($share%)"
}

# V7 cuts near the end of an M7 line, where the deck asks 11 nm of M7 beyond the cut
set short 0
set least 1e9
foreach name {VDD VSS} {
  set ends {}
  set cuts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer} { dict lappend ends [$box xMin] [list [$box yMin] [$box yMax]] }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $::rules_reserved_layer} continue
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] ne "CUT"} continue
        lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {$center + [$shape yMin]}] [expr {$center + [$shape yMax]}]]
      }
    }
  }
  foreach cut $cuts {
    lassign $cut x bottom top
    set left [expr {$x - $half}]
    if {![dict exists $ends $left]} continue
    foreach span [dict get $ends $left] {
      lassign $span low high
      if {$top > $high || $bottom < $low} continue
      set margin [expr {min($high - $top, $bottom - $low)}]
      set least [expr {min($least, $margin)}]
      if {$margin < [$block micronsToDbu 0.011]} { incr short }
    }
  }
}
puts "probe: $short V7 cuts closer than 11 nm to an M7 line end, the closest [$block dbuToMicrons $least] um"

write_db $out/grid.odb
