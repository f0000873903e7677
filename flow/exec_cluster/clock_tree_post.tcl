set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1

# A staging row's 12 tag registers follow their bits' read multiplexers and spread over up to 107 um, and the tree
# builder gave each row two leaves of 6 over up to 75 um, which missed the clock-pin slew at TT (132.65 ps in run
# J2). Its leaves are split to 30 um. Split at the gates instead, the rows added 325 gates to the middle taps and
# their latest groups came 19 ps later.
clock_leaf_split 30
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
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set group_means [clock_match_taps $delay_master $partitions 1]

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

# A memory clocked well before the registers loses that time on its inputs, and gets delay buffers up to the
# partitions' registers. A staging macro came 40 ps early, and its address missed by 122 ps.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name master_name
  if {![string match fake* $master_name]} continue
  set times [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/$pin_name] vertices] 0] rise 1]
  set count 1000
  foreach corner {slow fast} {
    set early [expr {[dict get $partitions $corner] - [sta::time_sta_ui [dict get $times clk $corner]]}]
    set count [expr {min($count, int(floor($early / [dict get $::clock_step $corner])))}]
  }
  if {[macro_clocks_lower $inst_name $pin_name $count $delay_master]} {
    puts "macro clocks: $inst_name/$pin_name gets $count delay buffers"
  }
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

# Delay buffers only bring groups later. A gated group that the match left more than 15 ps after the partitions'
# registers has its gate and the tree builder's buffers under it on SLVT twins, which have the same outline and pins.
# Those were the eastern staging macro's rows, whose registers spread from the spine into the SW/SE channel: run M's
# latest sink at SS by the project's flat clock check (624.1 ps) was on row 4, which stood at 596.3 ps here. The
# swaps come after this stage's repair, and global routing repairs what they change. Made ahead of the repair, they
# changed its hold buffers and moved 5,231 cells, and global routing with the detailed router's pin access then
# overflowed 631 times where run P's tree had routed with none.
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl
set trim_limit [expr {[dict get $partitions slow] + 15.0}]
set trimmed {}
set swapped 0
dict for {group corners} $group_means {
  set gate [$block findInst $group]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
  if {[dict get $corners slow] <= $trim_limit} continue
  set cells [list $gate]
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  foreach cell $cells {
    set twin [eco_faster_twin [$cell getMaster]]
    if {$twin ne "NULL" && [$cell swapMaster $twin]} { incr swapped }
  }
  dict set trimmed $group [dict get $corners slow]
}
if {[dict size $trimmed]} {
  set after [clock_group_means [dict map {group time} $trimmed {
    lassign [clock_members [[[$block findInst $group] findITerm GCLK] getNet]] registers gates
    set registers
  }]]
  dict for {group time} $trimmed {
    puts [format "clock trim: %s from %.1f to %.1f ps slow" $group $time [dict get $after $group slow]]
  }
}
puts [format "clock trim: %d gated groups over %.1f ps, %d cells on SLVT twins" [dict size $trimmed] $trim_limit $swapped]

report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_hold.rpt
