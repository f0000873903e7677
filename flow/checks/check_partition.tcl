set results $::env(RESULTS_DIR)
# the placed database, or the globally placed one in CI
set placed [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $results/$placed.odb
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "applying [file tail $::env(CHECK_DAMAGE)]"
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::failures 0

proc verdict {name ok text} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}

# macro keep-outs within the core
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] \
      [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] \
      [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] \
      [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]]
  }
}

# covered area, slab by slab in x
set edges [lsort -integer -unique [concat {*}[lmap keepout $keepouts {list [lindex $keepout 0] [lindex $keepout 2]}]]]
set covered 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans [lsort -integer -index 0 [lmap keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    expr {$x1 <= $left && $x2 >= $right ? [list $y1 $y2] : [continue]}
  }]]
  set top -1
  foreach span $spans {
    lassign $span y1 y2
    set y1 [expr {max($y1, $top)}]
    if {$y2 > $y1} {
      set covered [expr {$covered + double($right - $left) * ($y2 - $y1)}]
      set top $y2
    }
  }
}
set free [expr {([$core dx] * double([$core dy]) - $covered) / $dbu / $dbu}]

# starting utilization, from the synthesized netlist with scan twins and no buffers
set synth [odb::dbDatabase_create]
odb::read_db $synth $results/1_synth.odb
set area 0.0
set flops 0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match BUF* [$master getName]]} continue
  set name [$master getName]
  if {[regsub {^DFFHQNx} $name SDFHx name]} {
    set master [$synth findMaster $name]
    incr flops
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100 * $area / $free}]
verdict utilization [expr {abs($utilization - 52) <= 1}] \
  [format "%.1f%% = %.1f um2 of cells (%d scan flops) over %.1f um2 free of macros and halos, target 52 +/- 1" \
  $utilization $area $flops $free]

# keep-outs
set bare [lmap inst $macros {expr {[$inst getHalo] eq "NULL" ? [$inst getName] : [continue]}}]
set crossed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { lappend crossed [$row getName] }
  }
}
verdict keepouts [expr {[llength $macros] && ![llength $bare] && ![llength $crossed]}] \
  "[llength $macros] macros, without halo: [llength $bare] [lrange $bare 0 3], rows into a halo: [llength $crossed]"

# pins on the north edge
set strays {}
set clock_offset ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$box yMax] != [$die yMax] || [$layer getDirection] ne "VERTICAL"} { lappend strays [$bterm getName] }
      if {[$bterm getName] eq "clk"} {
        set clock_offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [$die xCenter]) / $dbu}]
      }
    }
  }
  if {![llength [$bterm getBPins]]} { lappend strays [$bterm getName] }
}
verdict pins [expr {![llength $strays] && $clock_offset ne "" && $clock_offset <= 0.1}] \
  "[llength [$block getBTerms]] ports, off the north edge or not on a vertical layer: [llength $strays] [lrange $strays 0 5], clock [expr {$clock_offset eq "" ? "missing" : "$clock_offset um from the middle"}]"

# macro order and orientation
set order [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]]
set wrong {}
set channels {}
foreach {west east} $order {
  set west [lindex $west 1]
  set east [lindex $east 1]
  if {[$west getOrient] ne "MY"} { lappend wrong "[$west getName] [$west getOrient]" }
  if {$east eq ""} {
    lappend wrong "[$west getName] unpaired"
    continue
  }
  if {[$east getOrient] ne "R0"} { lappend wrong "[$east getName] [$east getOrient]" }
  lappend channels [format %.2f [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]]
}
foreach inst $macros {
  set west_half [expr {[[$inst getBBox] xMax] <= [$die xCenter]}]
  set lower [regexp {\.u_low\.} [$inst getName]]
  if {$west_half != $lower} { lappend wrong "[$inst getName] in the [expr {$west_half ? "west" : "east"}] half" }
}
set narrow [lmap channel $channels {expr {$channel < 6 || $channel > 10 ? $channel : [continue]}}]
verdict macros [expr {[llength $macros] == 8 && ![llength $wrong] && ![llength $narrow]}] \
  "orientation or half: [llength $wrong] [lrange $wrong 0 3], pin channels $channels um"

# macro legality: inside the core, on the manufacturing grid, fixed, no overlap
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "[$inst getName] off the grid" }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend illegal "[$inst getName] [$inst getPlacementStatus]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict legal [expr {![llength $illegal]}] "illegal macros: [llength $illegal] [lrange $illegal 0 3]"

# routing layers M1 to M6
set top_layer [$tech findLayer M6]
set high {}
if {[$block getMaxRoutingLayer] > [$top_layer getRoutingLevel]} { lappend high "signal range" }
if {[$block getMaxLayerForClock] > [$top_layer getRoutingLevel]} { lappend high "clock range" }
if {$::env(MAX_ROUTING_LAYER) ne "M6"} { lappend high "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)" }
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$bterm getName] }
    }
  }
}
verdict layers [expr {![llength $high]}] "above M6: [llength $high] [lsort -unique [lrange $high 0 5]]"

# scan flops and chains
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [lindex [$net getBTerms] 0] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# the flop whose SI a net reaches, directly or through buffers that repair put on the net
proc next_scan_flop {net depth} {
  if {$net eq "NULL" || $depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set found [next_scan_flop [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}
set enable [$block findBTerm scan_en]
set plain {}
set loose {}
set scan_flops 0
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {[source_of [[$inst findITerm SE] getNet]] ne $enable} { lappend loose [$inst getName] }
    if {[source_of [[$inst findITerm SI] getNet]] eq [$inst findITerm QN]} { incr held }
  } elseif {[$master isCore] && ![string match ICG* $name] && [lsearch -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] CLOCK] >= 0} {
    lappend plain [$inst getName]
  }
}
set long {}
if {$held == $scan_flops} {
  set chains "not stitched yet, every SI on its own flop's output; chain length not checked"
} else {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set length 0
    while {$length <= 1000} {
      set next [next_scan_flop $net 0]
      if {$next eq ""} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {$length > 350} { lappend long "[$bterm getName] $length" }
  }
  set stitched [tcl::mathfunc::round [::tcl::mathop::+ 0 {*}$lengths]]
  if {$stitched != $scan_flops} { lappend long "$stitched of $scan_flops flops on chains" }
  set chains "[llength $lengths] chains, longest [tcl::mathfunc::max 0 {*}$lengths], $stitched flops on chains"
}
verdict scan [expr {![llength $plain] && ![llength $loose] && ![llength $long] && $scan_flops}] \
  "$scan_flops scan flops, plain registers: [llength $plain] [lrange $plain 0 3], SE off scan_en: [llength $loose], $chains"

if {$::failures} {
  puts "check_partition: $::failures checks failed"
  exit 1
}
puts "check_partition: all checks passed"
