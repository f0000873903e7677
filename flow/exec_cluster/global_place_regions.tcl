source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(CLUSTER_DIR)/bit_regions.tcl

# The ls_ output register drives its pins with no margin beyond the pin's wire, and spread by global placement it
# missed output setup by 42.5 ps. Each flop is locked at its pin's height, in four columns just east of the staging
# macros, before global placement, so that the placer draws its input logic and clock gates, whose enables come from
# ls_ready, towards the pins. The arbiter's tag puts the pair above the place in the pair, and the port swaps them
# (ls_tag[15:14]).
set block [ord::get_db_block]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set column_left [expr {$east_edge + [$block micronsToDbu 1.0]}]
set column_pitch [$block micronsToDbu 1.512]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_ls_arbiter\.out_data\[([0-9]+)\]} $name -> bit]} {
    set pin "ls_data\[$bit\]"
  } elseif {[regexp {^u_ls_arbiter\.tag_q\[([0-9]+)\]} $name -> bit]} {
    set pin "ls_tag\[[expr {$bit == 14 ? 15 : $bit == 15 ? 14 : $bit}]\]"
    set bit [expr {256 + $bit}]
  } elseif {[string match {u_ls_arbiter.out_valid*} $name]} {
    set pin ls_valid
    set bit 272
  } else {
    continue
  }
  set port [$block findBTerm $pin]
  if {$port eq "NULL"} { error "east: no pin $pin for $name" }
  $inst setLocation [expr {$column_left + ($bit % 4) * $column_pitch}] [[$port getBBox] yMin]
  $inst setPlacementStatus LOCKED
  incr moved
}
if {$moved < 256} { error "east: only $moved flops of the ls_ output register found" }
puts "east: $moved flops of the ls_ output register locked beside the pins"
