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

# one delay buffer in front of a root buffer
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
}

# The early side gets delay buffers until the partitions' registers, at the pin arrival plus the partition's own
# mean latency, meet the spine's registers. The offset is judged at the slow and the fast corner together, since the
# trunk's wires scale less between corners than the partition's cells.
set file [open $::env(CLUSTER_PARTITION_LATENCY)]
set partition_latency [dict create {*}[read $file]]
close $file
foreach corner {slow fast} {
  if {![dict exists $partition_latency $corner]} { error "clock levels: no $corner latency in $::env(CLUSTER_PARTITION_LATENCY)" }
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc level_offsets {partition_latency} {
  estimate_parasitics -placement
  report_tns > /dev/null
  set offsets {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [get_pins {u_part_sw/clk u_part_se/clk u_part_nw/clk u_part_ne/clk}] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend arrivals [sta::time_sta_ui [dict get $times clk $corner]]
    }
    set partition [expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + [dict get $partition_latency $corner]}]
    set spine [mean_clock_arrival clk $corner]
    puts "clock levels, $corner: partition pins [join [lmap time $arrivals {format %.1f $time}] { }] ps,\
          partition registers [format %.1f $partition] ps, spine registers [format %.1f $spine] ps"
    lappend offsets [expr {$spine - $partition}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

set offsets [level_offsets $partition_latency]
if {[worst_offset $offsets] > 300} { error "clock levels: the levels are [format %.0f [worst_offset $offsets]] ps apart, more than delay buffers should mend" }
for {set step 0} {$step < 24} {incr step} {
  lassign $offsets slow fast
  if {$slow * $fast < 0} break
  set side [expr {$slow > 0 ? "clock_htree_root" : "clock_register_root"}]
  add_delay $side
  set next [level_offsets $partition_latency]
  if {[worst_offset $next] >= [worst_offset $offsets]} {
    # the last buffer overshot: take it out again
    set inst [$block findInst ${side}_delay_[expr {[llength [lsearch -all -glob [lmap other [$block getInsts] {$other getName}] ${side}_delay_*]] - 1}]]
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set root_input [[$block findInst $side] findITerm A]
    $root_input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $root_input connect $input
    set offsets [level_offsets $partition_latency]
    break
  }
  set offsets $next
}
puts "clock levels: spine minus partition registers [join [lmap offset $offsets {format %.1f $offset}] { and }] ps at the slow and the fast corner"

# port budgets follow the mean register arrival of the built tree
source $::env(PROJECT_DIR)/flow/exec_cluster/exec_cluster.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

# Setup only in this pass. Hold against the partitions' outputs and the input pins wants about 12,000 buffers on the
# spine's wide buses with this tree, which crowd the east end of the spine past what global routing clears.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/4_hold.rpt
