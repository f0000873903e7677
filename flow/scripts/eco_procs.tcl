# routed parasitics from the flow's extraction rules, the same at both corners
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  eco_read_spef $name
}

proc eco_read_spef {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# setup at the slow corner, hold at the fast one, slew at both
proc eco_misses {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  set slew_count [sta::max_slew_violation_count]
  set line [format "eco %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, %d slew pins" $label \
    $setup $setup_count $hold $hold_count $slew_count]
  puts $line
  puts $::eco_log $line
  return [expr {$setup_count + $hold_count + $slew_count}]
}

# signal and clock nets with two or more pins and no wire: a routed database has none
proc eco_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

# twin of a cell one threshold voltage slower (SL to L, L to R), with the same outline and pins
proc eco_slower_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_)(SL|L)$} $name match stem flavour]} { return NULL }
  set twin [[ord::get_db] findMaster $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { return NULL }
  return $twin
}

# twin of a cell one threshold voltage faster (R to L, L to SL), with the same outline and pins
proc eco_faster_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_)(R|L)$} $name match stem flavour]} { return NULL }
  set twin [[ord::get_db] findMaster $stem[expr {$flavour eq "R" ? "L" : "SL"}]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { return NULL }
  return $twin
}

# the pins over their slew limit, from the checker's report: a line that names no pin of the design stops the stage
proc eco_slew_pins {} {
  set file $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators -digits 1 > $file
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match {*(VIOLATED)} $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line match name]} {
      error "eco: slew report line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "eco: slew report names $name, which is no pin or port" }
    lappend pins $pin
  }
  close $channel
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco: slew report lists [llength $pins] pins against [sta::max_slew_violation_count] counted"
  }
  return $pins
}

# Slew misses left after the route are mended by a faster twin of the net's driver, which keeps every wire. A swap
# that leaves less than the hold margin at the driver's output, or makes worst setup worse, is undone.
proc eco_slew_swaps {hold_margin spef} {
  set swaps {}
  for {set round 1} {$round <= 2} {incr round} {
    set batch {}
    set setup_before [sta::worst_slack -max]
    foreach pin [eco_slew_pins] {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set driver $pin
      } else {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[dict exists $batch $inst] || [eco_faster_twin [$inst getMaster]] eq "NULL"} continue
      dict set batch $inst [list [$inst getMaster] [get_full_name $driver]]
    }
    if {![dict size $batch]} break
    dict for {inst entry} $batch {
      $inst swapMaster [eco_faster_twin [lindex $entry 0]]
    }
    eco_read_spef $spef
    set undone 0
    dict for {inst entry} $batch {
      lassign $entry master pin
      if {[get_property [get_pins $pin] slack_min] < $hold_margin} {
        $inst swapMaster $master
        incr undone
      } else {
        lappend swaps [$inst getName] [[$inst getMaster] getName]
      }
    }
    if {$undone} { eco_read_spef $spef }
    if {[sta::worst_slack -max] < $setup_before - 0.5} {
      error "eco: slew swaps took worst setup from $setup_before to [sta::worst_slack -max] ps"
    }
    if {$undone == [dict size $batch]} break
  }
  return $swaps
}

# Hold misses left after the route are mended by slowing one cell of each path to a slower twin, the cell with the
# most setup slack at its output, start flop included. A swap marks its nets for the global router, whose estimate
# then replaced the routed parasitics of unrelated paths (-1,452.6 ps on the top's worst path), so the parasitics are
# read again after each round, and a swap that leaves its output less than 10 ps of setup is undone.
proc eco_hold_swaps {margin setup_room spef} {
  set swaps {}
  for {set round 1} {$round <= 10} {incr round} {
    set batch {}
    # The path ends are freed by the next timing query (a pin's slack), so their pins are taken first: reading the
    # second end after a first end's slack queries stopped run L5c's hold session on a segmentation fault.
    set paths {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      if {[$end slack] * 1e12 >= $margin} continue
      lappend paths [[$end path] pins]
    }
    foreach path_pins $paths {
      set best ""
      set best_slack $setup_room
      foreach pin $path_pins {
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $batch $inst] || [eco_slower_twin [$inst getMaster]] eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best [list $inst [get_full_name $pin]]
          set best_slack $slack
        }
      }
      if {$best eq ""} continue
      lassign $best inst pin
      dict set batch $inst [list [$inst getMaster] $pin]
    }
    if {![dict size $batch]} break
    dict for {inst entry} $batch {
      $inst swapMaster [eco_slower_twin [lindex $entry 0]]
    }
    eco_read_spef $spef
    set undone 0
    dict for {inst entry} $batch {
      lassign $entry master pin
      if {[get_property [get_pins $pin] slack_max] < 10.0} {
        $inst swapMaster $master
        incr undone
      } else {
        lappend swaps [$inst getName] [[$inst getMaster] getName]
      }
    }
    if {$undone} { eco_read_spef $spef }
    if {$undone == [dict size $batch]} break
  }
  return $swaps
}

# a threshold-voltage twin has the same outline and pins, so its wires stay
proc eco_same_outline {name master} {
  set before [[ord::get_db] findMaster $name]
  if {$before eq $master} { return 1 }
  if {[$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]} { return 0 }
  foreach mterm [$before getMTerms] {
    set other [$master findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    foreach side {xMin yMin xMax yMax} {
      if {[[$mterm getBBox] $side] != [[$other getBBox] $side]} { return 0 }
    }
  }
  return 1
}
