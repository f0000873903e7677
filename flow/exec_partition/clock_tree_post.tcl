set block [ord::get_db_block]
set db [ord::get_db]

# port budgets follow the mean register arrival of the built tree
set ::clock_tree_built 1
source $::env(PARTITION_CONSTRAINTS)/exec_partition.flow.sdc
set_propagated_clock [all_clocks]

# every group matched to the latest one
set means [clock_match_taps [$db findMaster BUFx4_ASAP7_75t_L] {}]

# Each bank macro hangs on the register tree beside it, and moves up a level while its clock arrives more than
# 10 ps after the registers' mean.
macro_clocks_attach * BUFx12_ASAP7_75t_L
set target {}
foreach corner {slow fast} {
  dict set target $corner [expr {[tcl::mathop::+ {*}[lmap group [dict keys $means] {dict get $means $group $corner}]] / [dict size $means]}]
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set raised 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set times [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/$pin_name] vertices] 0] rise 1]
    set slow [sta::time_sta_ui [dict get $times clk slow]]
    set fast [sta::time_sta_ui [dict get $times clk fast]]
    puts [format "macro clocks: %s/%s at %.1f ps slow, %.1f fast, registers at %.1f and %.1f" $inst_name $pin_name \
      $slow $fast [dict get $target slow] [dict get $target fast]]
    if {$slow - [dict get $target slow] > 10.0 && [macro_clocks_raise $inst_name $pin_name]} { incr raised }
  }
  if {!$raised} break
}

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
