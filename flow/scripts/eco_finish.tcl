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
  set spef 5_4_eco_before
} else {
  set spef 5_4_eco
}
close $::eco_log

# Threshold-voltage swaps on the database that stands, in a session of its own, since this one lost the router's
# patches in the extraction.
set ::env(ECO_SPEF) $spef
# Setup first (chosen in one session, applied in the next), then slew (a faster driver, undone where it leaves hold
# short), then hold.
foreach kind {setup setup_apply slew hold} {
  set ::env(ECO_SWAPS) $kind
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join [file dirname [file normalize [info script]]] eco_swaps.tcl] >@ stdout 2>@ stderr
}
