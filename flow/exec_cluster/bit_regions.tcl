# The pair units and the holding registers are there to keep each data bit beside its partition pins, but their
# selects and enables reach all 256 bits, and placement pulled them together at the middle of the partitions' edges
# (2,200 overflows of global routing around x = 75 to 100 um). Their data flops are therefore held in regions, one
# for each lane of 32 bits, spanning that lane's pins. The pair units take the middle of the spine's height, and
# each holding register the quarter next to its partition.
set block [ord::get_db_block]
set spine_bottom [$block dbuToMicrons [[[$block findInst u_part_sw] getBBox] yMax]]
set spine_top [$block dbuToMicrons [[[$block findInst u_part_nw] getBBox] yMin]]
set quarter [expr {($spine_top - $spine_bottom) / 4}]
set ::region_margin 2.0

# x range of a partition's data pins of one lane, in um
proc lane_span {partition port lane} {
  set block [ord::get_db_block]
  set inst [$block findInst $partition]
  set xs {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    set iterm [$inst findITerm "$port\[$bit\]"]
    if {$iterm eq "NULL"} { error "regions: $partition has no pin $port\[$bit\]" }
    lassign [$iterm getAvgXY] found x y
    lappend xs [$block dbuToMicrons $x]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# members: data flops of the unit whose last index is a bit of the lane
proc lane_region {name unit fields partition port lane low high} {
  set block [ord::get_db_block]
  lassign [lane_span $partition $port $lane] left right
  set left [expr {$left - $::region_margin}]
  set right [expr {$right + $::region_margin}]

  # the staging macros stand in the east end of the spine: a band beside one keeps clear of it, and one across it
  # is left out
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq "exec_partition"} continue
    set box [$macro getBBox]
    if {[$block dbuToMicrons [$box xMax]] <= $left || [$block dbuToMicrons [$box xMin]] >= $right} continue
    set bottom [expr {[$block dbuToMicrons [$box yMin]] - 1.0}]
    set top [expr {[$block dbuToMicrons [$box yMax]] + 1.0}]
    if {$top <= $low || $bottom >= $high} continue
    if {$low < $bottom && $high <= $top} {
      set high $bottom
    } elseif {$high > $top && $low >= $bottom} {
      set low $top
    } else {
      puts "regions: $name left free, since [$macro getName] fills its band"
      return 0
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$block micronsToDbu $left] [$block micronsToDbu $low] \
    [$block micronsToDbu $right] [$block micronsToDbu $high]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string first "$unit." $inst_name] != 0} continue
    if {![regexp {\.([a-z_]+)\[([0-9]+)\]\$} $inst_name -> field bit] || $field ni $fields} continue
    if {$bit / 32 != $lane} continue
    $group addInst $inst
    incr count
  }
  return $count
}

set total 0
set middle_low [expr {$spine_bottom + $quarter}]
set middle_high [expr {$spine_top - $quarter}]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach unit {u_ls_pair_west u_ls_pair_east} partition {u_part_sw u_part_se} {
    incr total [lane_region ${unit}_lane_$lane $unit {data_q out_data skid_data_q} $partition mem_data $lane \
      $middle_low $middle_high]
  }
  foreach index {0 1 2 3} partition {u_part_sw u_part_se u_part_nw u_part_ne} {
    if {$index < 2} {
      set low $spine_bottom
      set high $middle_low
    } else {
      set low $middle_high
      set high $spine_top
    }
    incr total [lane_region ret_hold_${index}_lane_$lane "g_ret_hold\[$index\].u_hold" {ret_data} $partition ret_data \
      $lane $low $high]
  }
}
puts "regions: $total data flops of the pair units and holding registers held beside their lanes' pins"
