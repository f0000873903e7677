source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set log [open $report w]

# routed parasitics from the flow's extraction rules, the same at both corners
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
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

# The stage makes no repair. An ECO that added cells and routed only the nets it touched stopped the detailed router
# (a segmentation fault after "checkConnectivity break" on a port net). Threshold-voltage swaps need the global
# router started, or its callback on the swapped master crashes, and the database written after them had 119 open
# nets at sign-off. The routed misses are reported, and the fillers placed.

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The extraction drops the router's patches from the database in memory, so it comes after the database is written
# (the partition's GDS lost 10 shapes and its routing 14,371 minimum areas when it came first).
eco_extract 5_4_eco
eco_misses routed
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report

close $log
