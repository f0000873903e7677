set database $::env(LEF_TRACKS_DATABASE)
set rules $::env(LEF_TRACKS_RULES)
set lef $::env(LEF_TRACKS_FILE)
foreach file [list $database $rules $lef] {
  if {![file readable $file]} {
    puts "lef_tracks: missing $file"
    exit 2
  }
}
source $rules
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]
set reference $::env(LEF_TRACKS_REFERENCE)
write_abstract_lef -bloat_occupied_layers $reference
if {[info exists ::env(LEF_TRACKS_DAMAGE)] && $::env(LEF_TRACKS_DAMAGE) ne ""} {
  puts "lef_tracks: applying [file tail $::env(LEF_TRACKS_DAMAGE)]"
  source $::env(LEF_TRACKS_DAMAGE)
}
set failures 0
proc verdict {name ok text} {
  puts [format "lef_tracks %-6s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}
proc um {value} { return [format %.3f [expr {double($value) / $::units}]] }

# rectangles of the reserved layer in the design's macro, as {section x1 y1 x2 y2} in database units
proc reserved_rectangles {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set inside 0
  set section ""
  set layer ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)\s*$} $line -> name]} {
      set inside [expr {$name eq $::design}]
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $::design} break
    if {[regexp {^\s*(OBS|PORT)\s*$} $line -> section]} continue
    if {[regexp {^\s*END\s*$} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} continue
    if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} continue
    if {$layer ne $::rules_reserved_layer} continue
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
      puts "lef_tracks: unread $layer line in $file: [string trim $line]"
      exit 2
    }
    lappend found [list $section {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::units)}}]]
  }
  if {!$inside && ![llength $found]} {
    puts "lef_tracks: $file has no macro $::design"
    exit 2
  }
  return $found
}

# reserved tracks with their wire width and the layer's spacing on either side
set layer [[$block getTech] findLayer $::rules_reserved_layer]
if {$layer eq "NULL" || $::rules_reserved_direction ne "VERTICAL" || [$layer getDirection] ne "VERTICAL"} {
  puts "lef_tracks: $::rules_reserved_layer is missing or not vertical"
  exit 2
}
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  puts "lef_tracks: $design has no $::rules_reserved_layer tracks"
  exit 2
}
set tracks [$grid getGridX]
set half [expr {[$block micronsToDbu $::rules_reserved_width] / 2 + [$layer getSpacing]}]
set openings {}
for {set index 0} {$index < [llength $tracks]} {incr index $::rules_reserved_every} {
  set center [lindex $tracks $index]
  lappend openings [list [expr {$center - $half}] [expr {$center + $half}]]
}

set delivered [reserved_rectangles $lef]
set bloated [reserved_rectangles $reference]
if {![llength $bloated]} {
  puts "lef_tracks: $reference has no $::rules_reserved_layer shape, so the block does not use the layer"
  exit 2
}

# (a) no rectangle reaches into a reserved track or its spacing
set blocked {}
foreach rectangle $delivered {
  lassign $rectangle section x1 y1 x2 y2
  foreach opening $openings {
    lassign $opening from to
    if {$x1 < $to && $x2 > $from} { dict lappend blocked $from "$section [um $x1] [um $y1] [um $x2] [um $y2]" }
  }
}
verdict tracks [expr {[dict size $blocked] == 0}] \
  "[dict size $blocked] of [llength $openings] reserved $::rules_reserved_layer tracks obstructed in [file tail $lef]"
foreach from [lrange [dict keys $blocked] 0 4] {
  puts "lef_tracks tracks: x = [um [expr {$from + $half}]] under [lindex [dict get $blocked $from] 0]"
}

# (b) every part of the bloated obstruction between the openings is still obstructed
set gaps 0
set open {}
foreach rectangle $bloated {
  lassign $rectangle section x1 y1 x2 y2
  if {$section ne "OBS"} continue
  set edges [list $x1]
  foreach opening $openings {
    lassign $opening from to
    if {$to > $x1 && $from < $x2} { lappend edges $from $to }
  }
  lappend edges $x2
  foreach {low high} $edges {
    set low [expr {max($low, $x1)}]
    set high [expr {min($high, $x2)}]
    if {$low >= $high} continue
    incr gaps
    set covered 0
    foreach other $delivered {
      lassign $other kind u1 v1 u2 v2
      if {$kind eq "OBS" && $u1 <= $low && $u2 >= $high && $v1 <= $y1 && $v2 >= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} { lappend open "[um $low] to [um $high]" }
  }
}
verdict cover [expr {$gaps > 0 && ![llength $open]}] \
  "[llength $open] of $gaps spans of the bloated $::rules_reserved_layer obstruction left open between the reserved tracks[expr {[llength $open] ? " (x = [join [lrange $open 0 4] {, }])" : ""}]"

if {$failures} {
  puts "lef_tracks: FAIL"
  exit 1
}
puts "lef_tracks: PASS"
