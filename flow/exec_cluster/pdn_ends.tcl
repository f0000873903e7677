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
