# The M7 supply lines over the partitions end just past the partitions' edges, and with the M8 straps nearly solid
# the grid generator often puts a V7 array flush with a line's end, which leaves its last cut less M7 beyond it than
# the enclosure rule (V7.M7.EN.1, 11 nm) asks. Such arrays come out. Every line keeps the arrays along the rest of
# its length, one at each M8 strap it crosses.
set block [ord::get_db_block]
set tech [$block getTech]
set m7 [$tech findLayer M7]
set reach [$block micronsToDbu 0.02]

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  if {$via eq "NULL"} { return {} }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
foreach name {VDD VSS} {
  set ends {}
  set vias {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_layers $box] eq {M7 M8}} { lappend vias $box }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend ends [list [$box xMin] [$box xMax] [$box yMin]] [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # line ends by column, for a quick look-up
  set columns {}
  foreach end $ends {
    lassign $end low high y
    dict lappend columns [expr {($low + $high) / 2}] $y
  }
  foreach box $vias {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $columns $x]} continue
    foreach end [dict get $columns $x] {
      if {abs([$box yMax] - $end) <= $reach || abs([$box yMin] - $end) <= $reach} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "pdn: $removed V7 arrays flush with an M7 line end removed"

# Over the staging macros only M6 crosses the spine, and the east end's buses need most of it. The M6 straps over
# each macro are cut back to its ends, all but the pair nearest its middle, and the M5 straps carry the macro's
# supply to that pair and to the straps in the channels. Cut over both macros and the channel between them, VSS
# dropped 2.53% at the macros in a probe, and 1.96% with the middle pairs and the channel's straps kept. A via
# within 0.2 um of a cut end goes too, so that no array ends flush with the strap.
set m6 [$tech findLayer M6]
set clear [$block micronsToDbu 0.2]
set keep [$block micronsToDbu 3.0]

# The cut runs 1 um past each end of the macro. Cut at the macro's edge, the wires that leave M6 there met the strap
# ends and the macro's M4 obstruction at once, and 21 shorts and spacing violations outlasted the detailed router.
set beyond [$block micronsToDbu 1.0]
set cut 0
set cut_vias 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  incr macros
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $beyond}]
  set right [expr {[$box xMax] + $beyond}]
  set bottom [$box yMin]
  set top [$box yMax]
  set middle [expr {($bottom + $top) / 2}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set spans {}
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [$strap getTechLayer] ne $m6} continue
        if {[$strap yMin] < $bottom || [$strap yMax] > $top || [$strap xMax] <= $left || [$strap xMin] >= $right} continue
        if {abs(([$strap yMin] + [$strap yMax]) / 2 - $middle) < $keep} continue
        lappend spans [list [$strap yMin] [$strap yMax]]
        foreach {x1 x2} [list [$strap xMin] $left $right [$strap xMax]] {
          if {$x2 > $x1} {
            odb::dbSBox_create $swire $m6 $x1 [$strap yMin] $x2 [$strap yMax] STRIPE
          }
        }
        odb::dbSBox_destroy $strap
        incr cut
      }
      foreach via [$swire getWires] {
        if {![$via isVia] || "M6" ni [via_layers $via]} continue
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {[$via xMax] < $left - $clear || [$via xMin] > $right + $clear} continue
        foreach span $spans {
          if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            odb::dbSBox_destroy $via
            incr cut_vias
            break
          }
        }
      }
    }
  }
}
if {!$macros} { error "pdn: no staging macro" }
puts "pdn: $cut M6 straps cut back over the staging macros, the middle pairs kept, $cut_vias vias removed"
