# The top's last routing violations, routed again on the database that the ECO stage leaves. When the ECO stage drops
# its round, the main route's database stands with that route's violations, which the round would have routed again:
# run Q's main route left an M3 spacing between bus_data[35] and the western staging macro, as run L5's had left one
# that sign-off found in run L5e. The nets of the violations lose their wires, are routed globally and then in
# detail in a session of their own, and the result is written as 5_5_repair.odb and 5_route.odb, which the final
# stage reads. A route that stops four times, or that leaves as many violations as it started from, is not kept.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set log [open $reports/5_5_repair.rpt w]
proc say {line} {
  puts $line
  puts $::log $line
}
proc violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [list [llength [regexp -all -inline {violation type} $text]] \
    [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]]]
}

# the violations that the standing database carries: the main route's when the round was dropped, else the round's
set file [open $reports/5_4_eco.rpt]
set eco [read $file]
close $file
set source [expr {[regexp -line {^eco dropped} $eco] ? "5_route_drc.rpt" : "5_4_eco_drc.rpt"}]
if {![file readable $reports/$source]} { error "route repair: no $source" }
lassign [violation_nets $reports/$source] count names
say "route repair: 5_4_eco.odb carries $count violations of $source on [llength $names] nets"

load_design 5_4_eco.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL" || [$net isSpecial]} { error "route repair: $name is no signal net of the design" }
  lappend nets $net
}

# Slew. Where the ECO stage drops its round, the pins over the slew limit that its swaps leave stay, and run Q kept
# four at SS: the inputs of placement buffers at the spine's west end, each the one load of a BUFx3 about 170 um
# away. The driver of each such net takes the first buffer of the same threshold voltage with at least twice its
# drive, read with the routed parasitics that the ECO stage left, and is undone where that leaves hold short of the
# ECO stage's margin or the pin still over the limit. The resized cells are legalised with every other cell held.
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl
set_propagated_clock [all_clocks]
set spef [expr {$source eq "5_route_drc.rpt" ? "5_4_eco_before" : "5_4_eco"}]
eco_read_spef $spef
set ::eco_log $log
set own_reports $reports/5_5_repair
file mkdir $own_reports
set ::env(REPORTS_DIR) $own_reports
set slew_pins [eco_slew_pins]
set ::env(REPORTS_DIR) $reports
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
eco_misses "repair before"
set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set resized {}
foreach pin $slew_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[dict exists $resized $inst]} continue
  set master [$inst getMaster]
  if {![regexp {^BUFx([0-9]+)(f?)_(ASAP7_75t_(?:SL|L|R))$} [$master getName] match size fast flavour]} continue
  set twin NULL
  foreach candidate $sizes {
    if {[string trimright $candidate f] >= 2 * $size} {
      set twin [[ord::get_db] findMaster BUFx${candidate}_$flavour]
      if {$twin ne "NULL"} break
    }
  }
  if {$twin eq "NULL"} continue
  dict set resized $inst [list $master [get_full_name $pin] [get_full_name $driver]]
  $inst swapMaster $twin
}
eco_read_spef $spef
dict for {inst entry} $resized {
  lassign $entry master pin driver
  set slew [get_property [get_pins $pin] slew_max]
  set hold [get_property [get_pins $driver] slack_min]
  if {$hold < $::env(ECO_ROUTED_HOLD_MARGIN) || $slew > 320.0} {
    say [format "route repair: %s kept as %s (%s at %.1f ps)" [$inst getName] [$master getName] $pin $slew]
    $inst swapMaster $master
    dict unset resized $inst
  } else {
    say [format "route repair: %s from %s to %s, %s at %.1f ps by the routed parasitics" [$inst getName] \
      [$master getName] [[$inst getMaster] getName] $pin $slew]
  }
}
eco_read_spef $spef
eco_misses "repair resized"
if {[sta::worst_slack -max] < min(0.0, $setup_before) || [sta::worst_slack -min] < min(0.0, $hold_before)} {
  say "route repair: the resized drivers leave setup or hold short, so none is kept"
  dict for {inst entry} $resized { $inst swapMaster [lindex $entry 0] }
  set resized {}
}
if {[dict size $resized]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $resized $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set places {}
  foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  # the nets of resized and moved cells, and of every cell within 0.3 um of them in their row, whose pins can lose
  # their access points to the new outlines (DRT-1231)
  set changed [dict keys $resized]
  foreach inst [$block getInsts] {
    if {![dict exists $places $inst] || [dict get $places $inst] eq [$inst getLocation]} continue
    if {[dict exists $resized $inst] || ![[$inst getMaster] isCoreAutoPlaceable]} continue
    lappend changed $inst
  }
  set reach [$block micronsToDbu 0.3]
  set around {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable]} continue
    set box [$inst getBBox]
    foreach other $changed {
      set near [$other getBBox]
      if {[$box yMin] == [$near yMin] && [$box xMax] >= [$near xMin] - $reach && [$box xMin] <= [$near xMax] + $reach} {
        lappend around $inst
        break
      }
    }
  }
  foreach inst [concat $changed $around] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  say "route repair: [dict size $resized] drivers resized, [llength $changed] cells changed, [llength $around] beside them"
}
if {![llength $nets]} {
  file copy -force $results/5_4_eco.odb $results/5_5_repair.odb
  close $log
  exit 0
}

# The detailed route runs in a session of its own, with the arguments of the ECO stage's route. They repeat those
# of flow/scripts/eco.tcl, which is an input of the partition's ECO stage as well; a shared procedure would build
# the partition again.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -output_drc $reports/5_5_repair_drc.rpt -verbose 1
set route_in $results/5_5_repair_grt.odb
set routed $results/5_5_repair_routed.odb
set script $::env(OBJECTS_DIR)/5_5_repair_route.tcl
set file [open $script w]
puts $file [list read_db $route_in]
puts $file [concat detailed_route [lmap argument $arguments {list $argument}]]
puts $file [list write_db $routed]
close $file

# The router can stop on a pin of an untouched net that finds no access point among the wires left standing
# (DRT-1231), as the ECO stage's routes did. That net loses its wires too, and the route runs again.
set destroyed 0
set stopped 1
for {set attempt 1} {$attempt <= 4 && [llength $nets]} {incr attempt} {
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) -allow_congestion
  write_db $route_in
  file delete -force $routed $reports/5_5_repair_drc.rpt
  set route_log $::env(LOG_DIR)/5_5_repair_route_$attempt.log
  set start [clock seconds]
  set stopped [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script |& \
    tee $route_log >@ stdout} message]
  if {!$stopped && [file exists $routed] && [file readable $reports/5_5_repair_drc.rpt]} break
  set stopped 1
  set file [open $route_log]
  set text [read $file]
  close $file
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      say "route repair: [[$iterm getNet] getName] routed again after DRT-1231 at $pin"
    }
  }
}
file delete -force $route_in
if {$stopped} {
  say "route repair: the router stopped ([lindex [split $message \n] end]), so 5_4_eco.odb stands"
  file copy -force $results/5_4_eco.odb $results/5_5_repair.odb
  file delete -force $routed
  close $log
  exit 0
}
lassign [violation_nets $reports/5_5_repair_drc.rpt] after after_names
say [format "route repair: %d wires removed, route %d s, %d violations left" $destroyed \
  [expr {[clock seconds] - $start}] $after]
if {$after && $after >= $count} {
  say "route repair: no fewer violations, so 5_4_eco.odb stands"
  file copy -force $results/5_4_eco.odb $results/5_5_repair.odb
} else {
  file rename -force $routed $results/5_5_repair.odb
  file copy -force $results/5_5_repair.odb $results/5_route.odb
}
file delete -force $routed
close $log
