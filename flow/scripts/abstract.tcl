set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_TCL)

# the routed database, or a placed one while the top starts early
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# one corner a session, or the fast view takes the slow clock-to-output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Port drivers are left out, because write_timing_model counts the clock port's driver into every arc.
# scan_en stays free, so that the top can time shift through the view.
set ::clock_tree_built [expr {$stage eq "6_final"}]
set file [open $::env(ABSTRACT_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
regsub -all -line {^\s*set_case_analysis\M.*$} $constraints {} constraints
eval $constraints

if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}

# The bloated obstruction also covers the reserved tracks, on which the GPU top routes over the block. Each is opened
# again for its wire width and the layer's spacing on either side, which the block's router kept clear of its own
# wires around the tracks' blockages.
if {$corner eq "slow"} {
  source $::env(RULES_TCL)
  set lef $::env(RESULTS_DIR)/$design.lef
  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file

  # rectangles of the reserved layer in the obstruction section
  set obstruction 0
  set reserved 0
  set rectangles {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set reserved [expr {$name eq $::rules_reserved_layer}]
    }
    lappend rectangles [expr {$obstruction && $reserved && [regexp {^\s*RECT\s} $line]}]
  }
}

if {$corner eq "slow" && [lsearch $rectangles 1] >= 0} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $::rules_reserved_layer]
  set vertical [expr {$::rules_reserved_direction eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "abstract: $::rules_reserved_layer has no tracks" }
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set half [expr {[$block micronsToDbu $::rules_reserved_width] / 2 + [$layer getSpacing]}]
  set openings {}
  for {set index 0} {$index < [llength $tracks]} {incr index $::rules_reserved_every} {
    set center [lindex $tracks $index]
    lappend openings [list [expr {$center - $half}] [expr {$center + $half}]]
  }

  set units [$block getDbUnitsPerMicron]
  set output {}
  set opened 0
  foreach line $lines rectangle $rectangles {
    if {!$rectangle} {
      lappend output $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      error "abstract: unexpected obstruction line '$line' in $lef"
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] x1 y1 x2 y2
    lassign [expr {$vertical ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] low high start end
    set pieces {}
    foreach opening $openings {
      lassign $opening from to
      if {$to <= $low || $from >= $high} continue
      if {$from > $low} { lappend pieces [list $low $from] }
      set low [expr {max($low, $to)}]
      incr opened
    }
    if {$low < $high} { lappend pieces [list $low $high] }
    foreach piece $pieces {
      lassign $piece low high
      set box [expr {$vertical ? [list $low $start $high $end] : [list $start $low $end $high]}]
      set box [lmap value $box {regsub {\.?0+$} [format %.6f [expr {double($value) / $units}]] {}}]
      lappend output "${indent}RECT [join $box] ;"
    }
  }
  set file [open $lef w]
  puts $file [join $output \n]
  close $file
  puts "abstract: $opened openings over the reserved $::rules_reserved_layer tracks in $lef"
}

# The level above balances its own registers against the mean register latency at the slow and the fast corner.
# The slow session runs first and starts the file.
if {$corner ne "typ"} {
  set latency [open $::env(RESULTS_DIR)/${design}_latency.txt [expr {$corner eq "slow" ? "w" : "a"}]]
  puts $latency "$corner [format %.1f [mean_clock_arrival clk]]"
  close $latency
}
