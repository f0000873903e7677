set block [ord::get_db_block]
set db [ord::get_db]

# spine memories on the register tree
macro_clocks_attach fake*

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [[ord::get_db_block] dbuToMicrons $x]
}

set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set trunk [[[$block findInst clock_trunk_1] findITerm Y] getNet]
set spine_middle $::spine_middle
set centre $::centre

# H-tree from the centre to the four partition pins, mirrored, so the four branches have equal length
set htree [clock_buffer clock_htree_root $branch_master $centre [expr {$spine_middle - 2}] $trunk]
foreach side {west east} bottom {u_part_sw u_part_se} top {u_part_nw u_part_ne} {
  set bottom_pin [[$block findInst $bottom] findITerm clk]
  set top_pin [[$block findInst $top] findITerm clk]
  set branch [clock_buffer clock_htree_$side $branch_master [pin_x $bottom_pin] $spine_middle $htree]
  $bottom_pin connect $branch
  $top_pin connect $branch
}

# registers behind each root, through the tree buffers and clock gates
proc clock_members {root} {
  set block [ord::get_db_block]
  set members {}
  set queue [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        dict set members [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $members
}

set ::clock_groups [dict create registers clock_register_root gates clock_gate_root partitions clock_htree_root]
set ::clock_group_of {}
foreach group {registers gates} {
  dict for {name flag} [clock_members [dict get $::clock_groups $group]] { dict set ::clock_group_of $name $group }
}

# Mean register arrival of each group at the slow and the fast corner. The partitions' registers arrive at their
# pin plus the partition's own mean latency.
set file [open $::env(CLUSTER_PARTITION_LATENCY)]
set ::partition_latency [dict create {*}[read $file]]
close $file
foreach corner {slow fast} {
  if {![dict exists $::partition_latency $corner]} { error "clock levels: no $corner latency in $::env(CLUSTER_PARTITION_LATENCY)" }
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc group_arrivals {} {
  estimate_parasitics -placement
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    # the timer escapes brackets in names where the database may not
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $::clock_group_of $name]} continue
    set group [dict get $::clock_group_of $name]
    dict for {corner time} $corners {
      dict incr counts $group,$corner
      if {![dict exists $sums $group,$corner]} { dict set sums $group,$corner 0.0 }
      dict set sums $group,$corner [expr {[dict get $sums $group,$corner] + [sta::time_sta_ui $time]}]
    }
  }
  set arrivals {}
  foreach corner {slow fast} {
    foreach group {registers gates} {
      if {![dict exists $counts $group,$corner]} { error "clock levels: no register behind the $group root is timed at $corner" }
      dict set arrivals $group $corner [expr {[dict get $sums $group,$corner] / [dict get $counts $group,$corner]}]
    }
    set pins {}
    foreach pin [get_pins {u_part_sw/clk u_part_se/clk u_part_nw/clk u_part_ne/clk}] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend pins [sta::time_sta_ui [dict get $times clk $corner]]
    }
    dict set arrivals partitions $corner [expr {[tcl::mathop::+ {*}$pins] / 4.0 + [dict get $::partition_latency $corner]}]
    puts "clock levels, $corner: partition pins [join [lmap time $pins {format %.1f $time}] { }] ps,\
          [join [lmap group {partitions registers gates} {format "%s %.1f" $group [dict get $arrivals $group $corner]}] {, }] ps"
  }
  return $arrivals
}

# the widest gap between two groups at either corner
proc level_spread {arrivals} {
  set spread 0
  foreach corner {slow fast} {
    set times [lmap group [dict keys $arrivals] {dict get $arrivals $group $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return $spread
}

# one delay buffer in front of a root buffer, and back out again
proc add_delay {root} {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  set input [$inst findITerm A]
  set net [$input getNet]
  set count [llength [lsearch -all -glob [lmap other [$block getInsts] {$other getName}] ${root}_delay_*]]
  lassign [$inst getLocation] x y
  set delay [odb::dbInst_create $block $::delay_master ${root}_delay_$count]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $net
  set link [odb::dbNet_create $block ${root}_delay_${count}_net]
  $link setSigType CLOCK
  [$delay findITerm Y] connect $link
  $input connect $link
  return $delay
}

proc remove_delay {root delay} {
  set output [[$delay findITerm Y] getNet]
  set input [[$delay findITerm A] getNet]
  set root_input [[[ord::get_db_block] findInst $root] findITerm A]
  $root_input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $root_input connect $input
}

# The earliest group gets delay buffers in front of its root until every group is within a buffer of the latest.
# A group is judged by its smaller lag of the two corners, since the trunk's wires scale less between corners than
# the cells of the partition and of the gated branches.
set arrivals [group_arrivals]
if {[level_spread $arrivals] > 300} { error "clock levels: the groups are [format %.0f [level_spread $arrivals]] ps apart, more than delay buffers should mend" }
set settled {}
for {set step 0} {$step < 40} {incr step} {
  set pick ""
  set pick_lag 0
  dict for {group root} $::clock_groups {
    if {$group in $settled} continue
    set lag [tcl::mathfunc::min {*}[lmap corner {slow fast} {
      expr {[tcl::mathfunc::max {*}[lmap other [dict keys $arrivals] {dict get $arrivals $other $corner}]] - [dict get $arrivals $group $corner]}
    }]]
    if {$lag > $pick_lag} {
      set pick $group
      set pick_lag $lag
    }
  }
  if {$pick eq "" || $pick_lag < 5.0} break
  set root [dict get $::clock_groups $pick]
  set delay [add_delay $root]
  set next [group_arrivals]
  if {[level_spread $next] >= [level_spread $arrivals]} {
    # the buffer overshot: take it out and leave the group as it is
    remove_delay $root $delay
    lappend settled $pick
    set arrivals [group_arrivals]
    continue
  }
  set arrivals $next
}
puts "clock levels: groups within [format %.1f [level_spread $arrivals]] ps at both corners"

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
