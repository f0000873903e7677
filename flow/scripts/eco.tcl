source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set log [open $report w]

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
set ::eco_log $log

# each signal net's pins, to find the nets that the repairs touched
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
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

# routed parasitics before the repairs
# The extraction rewrites every wire in memory and drops the router's patches, so it runs in a session of its own
# and the database written here keeps them.
set script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set file [open $script w]
puts $file [list read_db $::env(RESULTS_DIR)/5_2_route.odb]
puts $file "define_process_corner -ext_model_index 0 X"
puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $file [list write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef]
close $file
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
eco_read_spef 5_4_eco_before

set misses [eco_misses before]
set route_violations 0
set setup_before [sta::worst_slack -max]
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report

if {$misses} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [eco_net_pins $block]

  # slew, with the global router held incremental
  # New nets are estimated on Steiner trees, because repair_design fails to build trees from the global routes read
  # back from the database (RSZ-0074). Untouched nets keep the routed parasitics.
  remove_fillers
  est::set_parasitics_src placement
  global_route -start_incremental

  # Where a level sets ECO_SETUP_GUARD, nets on paths within that many ps of setup are rebuffered only for a real
  # slew miss, not for the margin. At the top, margin repair rebuffered ld_valid ahead of the load-return gate's
  # clones and took their enables from met to -105 ps.
  set guarded {}
  if {[info exists ::env(ECO_SETUP_GUARD)]} {
    repair_design -slew_margin 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_GUARD) \
        -group_path_count 5000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && ![$pin is_top_level_port]} { dict set guarded [get_full_name $net] 1 }
      }
    }
    if {[dict size $guarded]} { set_dont_touch [get_nets [dict keys $guarded]] }
    set line [format "eco guard: %d nets within %s ps of setup left out of margin repair" [dict size $guarded] \
      $::env(ECO_SETUP_GUARD)]
    puts $line
    puts $log $line
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  if {[dict size $guarded]} { unset_dont_touch [get_nets [dict keys $guarded]] }

  # setup
  # Only threshold voltages are swapped, which keeps each cell's outline and wires. repair_timing estimates the nets
  # of the cells it swaps afresh and judged a pass met that the routed parasitics put at -11.4 ps, so these are read
  # back after each pass and the next one starts from them.
  for {set pass 1} {$pass <= 4 && [sta::worst_slack -max] < 5} {incr pass} {
    repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
    eco_read_spef 5_4_eco_before
    eco_misses "swap pass $pass"
  }

  # hold
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_misses repaired

  # legalize new cells and those that changed outline
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || ![eco_same_outline [dict get $masters $name] [$inst getMaster]]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net whose pins changed or moved
  set touched {}
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set swapped 0
  foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { incr swapped }
  }
  set line [format "eco cells: %d threshold-voltage swaps, %d added or resized, %d nets touched, %d wires removed" \
    $swapped [llength $changed] [dict size $touched] $destroyed]
  puts $line
  puts $log $line

  # A level can limit the incremental global route's congestion iterations, as its main route does. Without a
  # limit, the top of the first release run spent more than 48 minutes on one thread in maze routing after 315 wires
  # were removed.
  set start [clock seconds]
  if {[info exists ::env(ECO_CONGESTION_ITERATIONS)]} {
    global_route -end_incremental -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) -allow_congestion
  } else {
    global_route -end_incremental
  }
  set line [format "eco global route: %d s" [expr {[clock seconds] - $start}]]
  puts $line
  puts $log $line

  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  # An untouched pin next to a moved cell can lose its access point (DRT-1231), which stops the router. The error
  # that reaches Tcl names no pin, so the pins are read from the stage's log. Those nets' wires are removed too and
  # the route is run again. A route that still stops drops the round.
  set stage_log ""
  if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    set stage_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  }
  set routed 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set start [clock seconds]
    if {![catch {detailed_route {*}$arguments} message]} {
      set routed 1
      break
    }
    if {![string match *DRT-1231* $message] || ![file readable $stage_log]} break
    set file [open $stage_log]
    set text [read $file]
    close $file
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    if {![llength $nets]} break
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: [$net getName] rerouted after DRT-1231"
    }
  }
  if {!$routed} {
    foreach name {5_4_eco.odb 5_route.odb} {
      file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/$name
    }
    set line "eco dropped: the router stopped ($message), so 5_3_fillcell.odb stands"
    puts $line
    puts $log $line
    close $log
    exit 0
  }
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set route_violations [llength [regexp -all -inline {violation type} [read $drc]]]
  close $drc
  set line [format "eco route: %d s, %d violations" [expr {[clock seconds] - $start}] $route_violations]
  puts $line
  puts $log $line
  if {![design_is_routed]} { error "eco: nets left unrouted" }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The extraction drops the router's patches from the database in memory, so it comes after the database is written
# (the partition's GDS lost 10 shapes and its routing 14,371 minimum areas when it came first).
eco_extract 5_4_eco
set misses_after [eco_misses after]
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report

# A round is dropped, and the routed database with its fill stands instead, when it leaves as many misses as it
# found (setup and hold endpoints, slew pins and the router's violations together) or worst setup more than 10 ps
# below where it started. Before the setup guard, the top's round took slew from 141 pins to 13 and setup from
# -51.0 to -105.1 ps.
set setup_after [sta::worst_slack -max]
if {$misses && ($misses_after + $route_violations >= $misses || $setup_after < $setup_before - 10.0)} {
  foreach name {5_4_eco.odb 5_route.odb} {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/$name
  }
  set line [format "eco dropped: %d misses and setup %.1f ps before it, so 5_3_fillcell.odb stands" $misses \
    $setup_before]
  puts $line
  puts $log $line
}

close $log
