source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTED_DB) 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set ::eco_log [open $report a]
set misses $::env(ECO_MISSES_BEFORE)
set setup_before $::env(ECO_SETUP_BEFORE)
set route_violations $::env(ECO_ROUTE_VIOLATIONS)
if {![design_is_routed]} { error "eco: nets left unrouted" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The extraction drops the router's patches from the database in memory, so it comes after the database is written
# (the partition's GDS lost 10 shapes and its routing 14,371 minimum areas when it came first).
eco_extract 5_4_eco
set misses_after [eco_misses after]

# Threshold-voltage swaps keep every outline and wire, so the routed parasitics stand. The route moved the top's
# setup by up to -12 ps and its hold by -6.4 ps from the estimates of the passes before it.
set swaps {}
if {$misses_after} {
  set_dont_use $::env(DONT_USE_CELLS)
  est::set_parasitics_src placement
  global_route -start_incremental
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  for {set pass 1} {$pass <= 4 && [sta::worst_slack -max] < 0} {incr pass} {
    repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
    eco_read_spef 5_4_eco
    eco_misses "routed swap pass $pass"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [$inst getMaster]} {
      if {![eco_same_outline [[dict get $masters [$inst getName]] getName] [$inst getMaster]]} {
        error "eco: [$inst getName] changed outline in a routed swap pass"
      }
      lappend swaps [$inst getName] [[$inst getMaster] getName]
    }
  }
  set setup_swaps [expr {[llength $swaps] / 2}]
  lappend swaps {*}[eco_hold_swaps $::env(ECO_ROUTED_HOLD_MARGIN) 40.0 5_4_eco]
  set line [format "eco routed swaps: %d for setup, %d for hold" $setup_swaps \
    [expr {[llength $swaps] / 2 - $setup_swaps}]]
  puts $line
  puts $::eco_log $line
  eco_read_spef 5_4_eco
  set misses_after [eco_misses "after routed swaps"]
}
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
  puts $::eco_log $line
} elseif {[llength $swaps]} {
  # The swaps go into the written databases in a session of their own, since this one lost the router's patches in
  # the extraction.
  set script $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
  set file [open $script w]
  puts $file [list read_db $::env(RESULTS_DIR)/5_4_eco.odb]
  puts $file {set block [ord::get_db_block]}
  foreach {name master} $swaps {
    puts $file "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
  }
  foreach name {5_4_eco.odb 5_route.odb} {
    puts $file [list write_db $::env(RESULTS_DIR)/$name]
  }
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init $script >@ stdout 2>@ stderr
}

close $::eco_log
