source $::env(SCRIPTS_DIR)/load.tcl
set eco_scripts [file dirname [file normalize [info script]]]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
close [open $report w]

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

# Where a level sets ECO_SWAPS_FIRST, threshold-voltage swaps come first, each kind in a session of its own, since
# they keep every wire; the round below then repairs only what they leave. In the top's run L5 the round started from
# 110 slew pins and 10 setup misses, added or resized 239 cells in the crowded east end, and its route left two nets
# of over 730 um, so it was dropped; the swaps alone then left 17 slew pins and met setup and hold (run L5e).
set swaps_first [expr {[info exists ::env(ECO_SWAPS_FIRST)] && $::env(ECO_SWAPS_FIRST)}]
set start_db 5_2_route.odb
if {$swaps_first} {
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  set ::env(ECO_SPEF) 5_4_eco_before
  foreach kind {setup setup_apply slew hold} {
    set ::env(ECO_SWAPS) $kind
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [file join $eco_scripts eco_swaps.tcl] \
      >@ stdout 2>@ stderr
  }
  set start_db 5_4_eco.odb
}

load_design $start_db 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set log [open $report a]
source [file join $eco_scripts eco_procs.tcl]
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

  # Nets on the block's ports keep their wiring. Hold repair estimated such a net before legalisation and put a
  # delay cell at the ld_data[93] pin, on the far side of the staging macros from its input buffer, which then drove
  # 30 fF at 578 ps of slew and made the worst setup path; a cell behind the port's own buffer serves the same path.
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend port_nets [$net getName]
    }
  }
  set port_nets [get_nets [lsort -unique $port_nets]]
  set_dont_touch $port_nets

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
  set_dont_touch $port_nets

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
  unset_dont_touch $port_nets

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
  # A pin of an untouched cell that abuts a new or resized one can lose its access points to the new cell's shapes
  # (DRT-1231), and the router stops at the first such pin. Three rounds of the top's release build each found a
  # further pin, so the nets of every cell within 0.3 um of a changed one in its row are routed again with it.
  set reach [$block micronsToDbu 0.3]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {$other eq $inst || $right < [$box xMin] - $reach || $left > [$box xMax] + $reach} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  set line "eco neighbours: $neighbours cells beside changed ones"
  puts $line
  puts $log $line

  # The nets of the violations that the main detailed route left are routed again with the changed ones. Run L5's
  # route ended with one, an M3 spacing of net5690 to a staging macro, which sign-off then found in run L5e.
  set drc_nets 0
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    incr drc_nets
  }
  set line "eco route violations: $drc_nets nets of the main route's violations routed again"
  puts $line
  puts $log $line

  # The router gave new wires beside the clock trunk only the default spacing to it and reported no violation, and
  # the sign-off's routing check then found M6 spacings to clock_trunk_0_net on two runs. The nets with a
  # non-default rule are routed again with the changed ones, so that the router spaces them by their rule.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    incr ruled
  }
  set line "eco rule nets: $ruled nets with a non-default rule routed again"
  puts $line
  puts $log $line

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
  proc eco_global_route_end {} {
    set start [clock seconds]
    if {[info exists ::env(ECO_CONGESTION_ITERATIONS)]} {
      global_route -end_incremental -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) -allow_congestion
    } else {
      global_route -end_incremental
    }
    set line [format "eco global route: %d s" [expr {[clock seconds] - $start}]]
    puts $line
    puts $::eco_log $line
  }
  eco_global_route_end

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

  # Each detailed route runs in a session of its own on the database written here, which this session keeps
  # unrouted. An untouched pin next to a moved cell can lose its access point (DRT-1231), which stops the router,
  # and a second route in the session that the first left stayed at 1,988 violations, shorts across the spine.
  # The pins are read from the route's log, their nets' wires are removed and routed globally, and the route runs
  # again. A route that still stops drops the round.
  set route_in $::env(RESULTS_DIR)/5_4_eco_grt.odb
  set routed_db 5_4_eco_routed.odb
  set script $::env(OBJECTS_DIR)/5_4_eco_route.tcl
  set file [open $script w]
  puts $file [list read_db $route_in]
  puts $file [concat detailed_route [lmap argument $arguments {list $argument}]]
  puts $file [list write_db $::env(RESULTS_DIR)/$routed_db]
  close $file
  file delete -force $::env(RESULTS_DIR)/$routed_db

  set routed 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    write_db $route_in
    file delete -force $::env(RESULTS_DIR)/$routed_db
    set route_log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
    set start [clock seconds]
    set nets {}
    if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script |& \
        tee $route_log >@ stdout} message] && [file exists $::env(RESULTS_DIR)/$routed_db]} {
      # A route that ends with violations runs again with the wires of their nets removed as well. One had left an
      # M3 spacing between bus_data[12] and a staging macro.
      set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
      set text [read $file]
      close $file
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
      }
      if {![llength $nets] || $attempt == 3} {
        set routed 1
        break
      }
      set count [llength [regexp -all -inline {violation type} $text]]
      set line "eco: [llength [lsort -unique $nets]] nets rerouted after $count router violations"
      puts $line
      puts $log $line
    } else {
      set file [open $route_log]
      set text [read $file]
      close $file
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    if {![llength $nets]} break
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set line "eco: [$net getName] rerouted after DRT-1231"
      puts $line
      puts $log $line
    }
    eco_global_route_end
  }
  if {!$routed} {
    foreach name {5_4_eco.odb 5_route.odb} {
      file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/$name
    }
    set reason [lindex [split $message \n] end]
    regexp {\[ERROR [^\n]*} $text reason
    set line "eco dropped: the router stopped ($reason), so 5_3_fillcell.odb stands"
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
  file delete $route_in
} else {
  set routed_db $start_db
}
close $log

# Fill, extraction and the verdict run on the routed database in a session of their own.
set ::env(ECO_ROUTED_DB) $routed_db
set ::env(ECO_MISSES_BEFORE) $misses
set ::env(ECO_SETUP_BEFORE) $setup_before
set ::env(ECO_ROUTE_VIOLATIONS) $route_violations
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [file join $eco_scripts eco_finish.tcl] \
  >@ stdout 2>@ stderr
