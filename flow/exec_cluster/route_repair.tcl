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
if {!$count} {
  file copy -force $results/5_4_eco.odb $results/5_5_repair.odb
  close $log
  exit 0
}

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
if {$after >= $count} {
  say "route repair: no fewer violations, so 5_4_eco.odb stands"
  file copy -force $results/5_4_eco.odb $results/5_5_repair.odb
} else {
  file rename -force $routed $results/5_5_repair.odb
  file copy -force $results/5_5_repair.odb $results/5_route.odb
}
file delete -force $routed
close $log
