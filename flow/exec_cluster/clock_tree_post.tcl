set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/exec_cluster/exec_cluster.sdc
set_propagated_clock [all_clocks]

# The partitions' registers arrive at their pin plus the partition's own mean latency, at the slow and the fast
# corner. They set the target, and nothing is added in front of them.
set file [open $::env(CLUSTER_PARTITION_LATENCY)]
set partition_latency [dict create {*}[read $file]]
close $file
# arrivals are read after a timing update
estimate_parasitics -placement
sta::worst_slack_cmd max
set partitions {}
foreach corner {slow fast} {
  if {![dict exists $partition_latency $corner]} { error "clock levels: no $corner latency in $::env(CLUSTER_PARTITION_LATENCY)" }
  set pins {}
  foreach pin [get_pins {u_part_sw/clk u_part_se/clk u_part_nw/clk u_part_ne/clk}] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend pins [sta::time_sta_ui [dict get $times clk $corner]]
  }
  dict set partitions $corner [expr {[tcl::mathop::+ {*}$pins] / 4.0 + [dict get $partition_latency $corner]}]
  puts "clock levels, $corner: partition pins [join [lmap time $pins {format %.1f $time}] { }] ps,\
        registers at [format %.1f [dict get $partitions $corner]] ps"
}
set fixed [dict create partitions $partitions]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

# first the plain registers of each tap, with delay behind their root
set tap_groups {}
set tap_drivers {}
set gate_groups {}
set gate_drivers {}
set gate_roots {}
foreach pair $::clock_taps {
  lassign $pair register_net gate_net
  set root [macro_clocks_driver $register_net]
  lassign [clock_members $register_net] registers stray
  if {[llength $stray]} { error "clock levels: clock gates behind [$root getName]" }
  if {[llength $registers]} {
    dict set tap_groups [$root getName] $registers
    dict set tap_drivers [$root getName] $root
  }
  set gate_root [macro_clocks_driver $gate_net]
  lassign [clock_members $gate_net] stray gates
  if {[llength $stray]} { error "clock levels: registers behind [$gate_root getName] without a gate" }
  foreach gate $gates {
    lassign [clock_members [[$gate findITerm GCLK] getNet]] members nested
    if {[llength $nested]} { error "clock levels: clock gates behind [$gate getName]" }
    if {![llength $members]} continue
    dict set gate_groups [$gate getName] $members
    dict set gate_drivers [$gate getName] $gate
    dict lappend gate_roots [$gate_root getName] [$gate getName]
  }
}
set tap_means [clock_match_groups $tap_groups $tap_drivers $delay_master $fixed]

# Then the clock gates' root of each tap takes the delay that its latest gated group still lacks, so that no gated
# group ends up after the partitions, and each gate takes the rest.
set gate_means [clock_group_means $gate_groups]
dict for {root_name names} $gate_roots {
  set count 1000
  foreach name $names {
    foreach corner {slow fast} {
      set lag [expr {[dict get $partitions $corner] - [dict get $gate_means $name $corner]}]
      set count [expr {min($count, int(floor($lag / [dict get $::clock_step $corner])))}]
    }
  }
  puts "clock levels: $root_name takes $count delay buffers for [llength $names] clock gates"
  if {$count > 0} { clock_delay_after [$block findInst $root_name] $count $delay_master }
}
clock_match_groups $gate_groups $gate_drivers $delay_master $tap_means

# Each memory hangs on the register tree beside it, and moves up a level while its clock arrives more than 10 ps
# after the partitions' registers.
macro_clocks_attach fake* BUFx12_ASAP7_75t_L
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set raised 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name master_name
    if {![string match fake* $master_name]} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/$pin_name] vertices] 0] rise 1]
    set slow [sta::time_sta_ui [dict get $times clk slow]]
    puts [format "macro clocks: %s/%s at %.1f ps slow, partitions' registers at %.1f" $inst_name $pin_name $slow \
      [dict get $partitions slow]]
    if {$slow - [dict get $partitions slow] > 10.0 && [macro_clocks_raise $inst_name $pin_name]} { incr raised }
  }
  if {!$raised} break
}

# port budgets follow the mean register arrival of the built tree
source $::env(PROJECT_DIR)/flow/exec_cluster/exec_cluster.sdc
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
