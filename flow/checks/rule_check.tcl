set database $::env(RULE_DATABASE)
set level $::env(RULE_LEVEL)
set rules $::env(RULE_RULES)
foreach file [list $database $rules] {
  if {![file readable $file]} {
    puts "rule_check: missing $file"
    exit 2
  }
}
if {$level ni {top partition}} {
  puts "rule_check: RULE_LEVEL must be top or partition, not $level"
  exit 2
}
source $rules
read_db $database
if {[info exists ::env(RULE_DAMAGE)] && $::env(RULE_DAMAGE) ne ""} {
  puts "rule_check: applying [file tail $::env(RULE_DAMAGE)]"
  source $::env(RULE_DAMAGE)
}
set block [ord::get_db_block]
set tech [$block getTech]
set failures 0
proc verdict {name ok text} {
  puts [format "rule_check %-10s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}
proc um {value} { return [format %.3f [[ord::get_db_block] dbuToMicrons $value]] }

# layer boxes of a placed via, from a wire shape or a supply box
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# every routed shape of a net as {layer x1 y1 x2 y2}, vias as their layer boxes
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        lappend shapes {*}[via_boxes $shape]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# (a) reserved tracks

set reserved [$tech findLayer $::rules_reserved_layer]
set vertical [expr {$::rules_reserved_direction eq "VERTICAL"}]
if {$reserved eq "NULL" || [$reserved getDirection] ne $::rules_reserved_direction} {
  puts "rule_check: $::rules_reserved_layer is missing or not $::rules_reserved_direction in the database"
  exit 2
}
set half [expr {[$block micronsToDbu $::rules_reserved_width] / 2}]
set pitch [$block micronsToDbu $::rules_reserved_pitch]
if {$level eq "top"} {
  set grid [$block findTrackGrid $reserved]
  if {$grid eq "NULL"} {
    puts "rule_check: the top has no $::rules_reserved_layer tracks"
    exit 2
  }
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  foreach this [lrange $tracks 0 end-1] next [lrange $tracks 1 end] {
    if {$next - $this != $pitch} {
      puts "rule_check: $::rules_reserved_layer tracks at [um $this] and [um $next] are not [um $pitch] apart"
      exit 2
    }
  }
  set first [lindex $tracks 0]
  set step [expr {$::rules_reserved_every * $pitch}]
  set last [expr {(([llength $tracks] - 1) / $::rules_reserved_every) * $step + $first}]
  set scope "tracks from [expr {$vertical ? "x" : "y"}] = [um $first] every [um $step] um, [expr {($last - $first) / $step + 1}] reserved"
} else {
  set scope "any $::rules_reserved_layer shape, because the partition's grid does not line up with the top's in every orientation"
}

# a shape is on a reserved track when it reaches into the track's wire width
proc on_reserved {low high} {
  if {$::level ne "top"} { return 1 }
  set index [expr {max(0, ($low - $::half - $::first) / $::step + 1)}]
  set center [expr {$::first + $index * $::step}]
  return [expr {$center <= $::last && $center > $low - $::half && $center < $high + $::half}]
}
proc across {x1 y1 x2 y2} { return [expr {$::vertical ? [list $x1 $x2] : [list $y1 $y2]}] }

set hits {}
set examined 0
proc judge {source layer x1 y1 x2 y2} {
  if {$layer ne $::reserved} return
  incr ::examined
  if {[on_reserved {*}[across $x1 $y1 $x2 $y2]]} {
    dict lappend ::hits $source "[um $x1] [um $y1] [um $x2] [um $y2]"
  }
}

foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    judge "wire [$net getName]" $layer $x1 $y1 $x2 $y2
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [via_boxes $box] { judge "supply [$net getName]" {*}$part }
      } else {
        judge "supply [$net getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      judge "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    puts "rule_check: [$inst getName] stands in $orient"
    exit 2
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $reserved} continue
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$orient in {MY R180}} { lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2 }
    if {$orient in {MX R180}} { lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2 }
    judge "macro [$inst getName]" $reserved [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}] \
      [expr {[$outline xMin] + $x2}] [expr {[$outline yMin] + $y2}]
  }
}
foreach fill [$block getFills] {
  puts "rule_check: the database holds metal fill, which this check does not read"
  exit 2
}

set count [tcl::mathop::+ 0 {*}[lmap {source places} $hits {llength $places}]]
verdict tracks [expr {$count == 0}] "$count $::rules_reserved_layer shapes of $examined on reserved tracks ($scope)"
foreach source [lrange [dict keys $hits] 0 9] {
  puts "rule_check tracks: $source at [lindex [dict get $hits $source] 0]"
}

# (b) padding

if {![regexp {set_placement_padding -masters \$loaded -left (\d+) -right (\d+)} [info body rules_padding] -> left right]} {
  puts "rule_check: the padding in $rules is not in the form this check reads"
  exit 2
}
set rows [$block getRows]
if {![llength $rows]} {
  puts "rule_check: the database has no rows"
  exit 2
}
set site [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# masters with five or more signal pins, from the database, against the flow's list
set padded {}
set unlisted {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signals [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
    if {$signals < 5} continue
    dict set padded $master 1
    if {[$master getName] ni $::rules_padded_masters} { lappend unlisted [$master getName] }
  }
}

# Fill and decap cells (class CORE SPACER) may stand in the padding. Everything else keeps out, tap cells too, as
# the placer keeps them.
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend lines $y [list [$box xMin] [$box xMax] $inst [dict exists $padded $master]]
  }
}
set pairs {}
set checked 0
dict for {y cells} $lines {
  set cells [lsort -integer -index 0 $cells]
  foreach this [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    lassign $this -> this_right this_inst this_padded
    lassign $next next_left -> next_inst next_padded
    if {!$this_padded && !$next_padded} continue
    incr checked
    set needed [expr {($this_padded ? $right : 0) + ($next_padded ? $left : 0)}]
    if {$next_left - $this_right < $needed * $site} {
      lappend pairs "[$this_inst getName] and [$next_inst getName] [expr {($next_left - $this_right) / double($site)}] sites apart"
    }
  }
}
set cells_padded 0
foreach inst [$block getInsts] {
  if {[dict exists $padded [$inst getMaster]]} { incr cells_padded }
}
verdict padding [expr {![llength $pairs] && ![llength $unlisted]}] \
  "[llength $pairs] neighbours inside the padding of $cells_padded cells ($left site left, $right right, $checked neighbour pairs), [llength $unlisted] padded masters missing from the flow's list"
foreach pair [lrange $pairs 0 9] { puts "rule_check padding: $pair" }
foreach name [lrange $unlisted 0 9] { puts "rule_check padding: $name is not in the flow's list" }

# (c) clock layers

lassign [dict get $::rules_clock_layers $level] bottom_name top_name
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]
set clock [$block findBTerm clk]
if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
  puts "rule_check: no clk port"
  exit 2
}
proc is_target {iterm} {
  set master [[$iterm getInst] getMaster]
  if {$::level eq "top"} {
    return [expr {[$master getName] eq "exec_partition" && [[$iterm getMTerm] getName] eq "clk"}]
  }
  return [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# the nets from the clk port to the targets, through buffers and inverters
proc passes {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return [expr {[[$inst getMaster] isCore] && $inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}
proc reaches {net} {
  if {[dict exists $::reach $net]} { return [dict get $::reach $net] }
  dict set ::reach $net 0
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_target $iterm]} {
      incr ::targets
      set found 1
    } elseif {[set output [passes [$iterm getInst]]] ne "" && [$output getNet] ne "NULL"} {
      if {[reaches [$output getNet]]} { set found 1 }
    }
  }
  dict set ::reach $net $found
  return $found
}
set reach {}
set targets 0
reaches [$clock getNet]
set trunk [lmap {net found} $reach {expr {$found ? $net : [continue]}}]
if {!$targets} {
  puts "rule_check: clk reaches no [expr {$level eq "top" ? "partition clock pin" : "clock gate"}]"
  exit 2
}

# Where a trunk net reaches a pin it may leave the clock layers in two ways: an access stub on one of the pin's own
# layers that stays within 0.5 um of the pin, and between that layer and the clock layers the pads of the via
# stack, none longer than 0.1 um, over the same stub. Anything else off the clock layers is a stray.
set stub [$block micronsToDbu 0.5]
set pad [$block micronsToDbu 0.1]
proc pin_end {box levels} {
  return [list [expr {[$box xMin] - $::stub}] [expr {[$box yMin] - $::stub}] \
    [expr {[$box xMax] + $::stub}] [expr {[$box yMax] + $::stub}] $levels]
}
set strays {}
set unrouted {}
set segments 0
set stacked 0
foreach net $trunk {
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    lappend unrouted [$net getName]
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set levels {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    lappend ends [pin_end [$iterm getBBox] [lsort -unique -integer $levels]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend ends [pin_end $box [[$box getTechLayer] getRoutingLevel]] }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {[$layer getType] ne "ROUTING"} continue
    incr segments
    set height [$layer getRoutingLevel]
    if {$height >= $bottom && $height <= $top} continue
    set allowed 0
    foreach end $ends {
      lassign $end ex1 ey1 ex2 ey2 levels
      if {$x1 < $ex1 || $y1 < $ey1 || $x2 > $ex2 || $y2 > $ey2 || ![llength $levels]} continue
      if {$height in $levels} {
        set allowed 1
      } elseif {$height > [lindex $levels end] && $height < $bottom && max($x2 - $x1, $y2 - $y1) <= $pad} {
        set allowed 1
        incr stacked
      }
      if {$allowed} break
    }
    if {!$allowed} { lappend strays "[$net getName] [$layer getName] [um $x1] [um $y1] [um $x2] [um $y2]" }
  }
}
verdict clock [expr {![llength $strays] && ![llength $unrouted]}] \
  "[llength $strays] shapes off $bottom_name-$top_name on [llength $trunk] nets to $targets [expr {$level eq "top" ? "partition clock pins" : "clock gate pins"}] ($segments metal shapes, $stacked stack pads), [llength $unrouted] nets unrouted"
foreach stray [lrange $strays 0 9] { puts "rule_check clock: $stray" }
foreach name [lrange $unrouted 0 9] { puts "rule_check clock: $name is not routed" }

if {$failures} {
  puts "rule_check: FAIL"
  exit 1
}
puts "rule_check: PASS"
