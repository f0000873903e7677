#!/usr/bin/env tclsh
# usage: make_rules.tcl OUTPUT.tcl TECH_LEF CELL_LEF...

if {[llength $argv] < 3} {
  puts stderr "usage: make_rules.tcl OUTPUT.tcl TECH_LEF CELL_LEF..."
  exit 2
}
set argv [lassign $argv output tech_lef]
set cell_lefs $argv

set reserved_layer M7
set reserved_every 4
set padded_pins 5
set clock_layers {top {M6 M7} partition {M5 M6}}

# routing layers of the technology
set layers {}
set file [open $tech_lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    continue
  }
  if {![info exists layer]} continue
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    unset layer
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    dict set layers $layer type $type
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set layers $layer direction $direction
  } elseif {[regexp {^\s*PITCH\s+([0-9.]+)} $line -> pitch]} {
    dict set layers $layer pitch $pitch
  } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width] && ![dict exists $layers $layer width]} {
    dict set layers $layer width $width
  }
}
close $file

foreach name [list $reserved_layer {*}[concat {*}[dict values $clock_layers]]] {
  if {![dict exists $layers $name type] || [dict get $layers $name type] ne "ROUTING"} {
    puts stderr "make_rules: $name is no routing layer in $tech_lef"
    exit 1
  }
}
foreach key {direction pitch width} {
  if {![dict exists $layers $reserved_layer $key]} {
    puts stderr "make_rules: $reserved_layer has no $key in $tech_lef"
    exit 1
  }
}

# core cells and their signal pins, supply pins aside
set padded {}
set cells 0
foreach lef $cell_lefs {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set class ""
      set pins 0
      set in_pin 0
    } elseif {![info exists macro]} {
      continue
    } elseif {[regexp {^\s*CLASS\s+([A-Z]+)} $line -> class]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set in_pin 1
      set use SIGNAL
    } elseif {$in_pin && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {$in_pin && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$use ni {POWER GROUND}} { incr pins }
      set in_pin 0
    } elseif {!$in_pin && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
      if {$class eq "CORE"} {
        incr cells
        if {$pins >= $padded_pins} { lappend padded $macro }
      }
      unset macro
    }
  }
  close $file
}
if {!$cells || ![llength $padded]} {
  puts stderr "make_rules: no core cells with $padded_pins or more signal pins in $cell_lefs"
  exit 1
}
set padded [lsort -unique $padded]

file mkdir [file dirname $output]
set out [open $output.tmp w]
puts $out "# made by flow/rules/make_rules.tcl from $tech_lef and [llength $cell_lefs] cell LEFs"
puts $out "# $cells core cells, [llength $padded] of them with $padded_pins or more signal pins"
puts $out ""
puts $out "set ::rules_padded_masters {"
foreach name $padded { puts $out "  $name" }
puts $out "}"
puts $out "set ::rules_reserved_layer $reserved_layer"
puts $out "set ::rules_reserved_direction [dict get $layers $reserved_layer direction]"
puts $out "set ::rules_reserved_pitch [dict get $layers $reserved_layer pitch]"
puts $out "set ::rules_reserved_width [dict get $layers $reserved_layer width]"
puts $out "set ::rules_reserved_every $reserved_every"
puts $out "set ::rules_clock_layers {$clock_layers}"
puts $out {
# one site each side of every padded master that the design has loaded
proc rules_padding {} {
  set loaded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] in $::rules_padded_masters} { lappend loaded [$master getName] }
    }
  }
  if {![llength $loaded]} { error "rules: none of the padded masters is loaded" }
  set_placement_padding -masters $loaded -left 1 -right 1
  return [llength $loaded]
}

# a blockage of wire width over every fourth reserved track, across the die
proc rules_reserve_tracks {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $::rules_reserved_layer]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} { error "rules: $::rules_reserved_layer already holds blockages" }
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "rules: $::rules_reserved_layer has no tracks" }
  set die [$block getDieArea]
  set half [expr {[$block micronsToDbu $::rules_reserved_width] / 2}]
  if {$::rules_reserved_direction eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {$pitch != [$block micronsToDbu $::rules_reserved_pitch]} {
    error "rules: $::rules_reserved_layer tracks are [$block dbuToMicrons $pitch] um apart, the technology says $::rules_reserved_pitch"
  }
  set count 0
  for {set index 0} {$index < [llength $tracks]} {incr index $::rules_reserved_every} {
    set center [lindex $tracks $index]
    if {$::rules_reserved_direction eq "VERTICAL"} {
      odb::dbObstruction_create $block $layer [expr {$center - $half}] [$die yMin] [expr {$center + $half}] [$die yMax]
    } else {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]
    }
    incr count
  }
  return $count
}

# the router holds every clock net to this range, so the nets from the clock pin to the gates too
proc rules_clock_layers {level} {
  lassign [dict get $::rules_clock_layers $level] bottom top
  set_routing_layers -clock $bottom-$top
  set_wire_rc -clock -layer $bottom
}
}
close $out
file rename -force $output.tmp $output
puts "make_rules: [llength $padded] padded masters, $reserved_layer every $reserved_every tracks, wrote $output"
