macro_clocks_attach

# port budgets follow the mean register arrival of the built tree
set ::clock_tree_built 1
source $::env(PARTITION_CONSTRAINTS)/exec_partition.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

repair_timing_helper
detailed_placement
check_placement -verbose

report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_hold.rpt
