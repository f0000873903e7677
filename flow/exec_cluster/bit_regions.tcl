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

# A box at a given density for a group of cells that global placement spread too far, ending at the x given as
# west or east, or centred on it
set ::held_boxes {}
proc held_box {name members low high x side density} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  }
  set width [expr {$area / ($density * ($high - $low))}]
  set left [expr {$side eq "east" ? $x - $width : $side eq "west" ? $x : $x - $width / 2}]
  set right [expr {$left + $width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$block micronsToDbu $left] [$block micronsToDbu $low] \
    [$block micronsToDbu $right] [$block micronsToDbu $high]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  lappend ::held_boxes [list $left $low $right $high]
  puts [format "regions: %d cells held in %s, %.1f to %.1f um by %.1f to %.1f um" [llength $members] $name \
    $left $right $low $high]
}

# cells whose names, without escapes, match a pattern and none of the exceptions
proc cells_named {pattern {except {}}} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $inst_name] || ($except ne "" && [regexp $except $inst_name])} continue
    lappend cells $inst
  }
  return $cells
}

# The final arbiter's skid register spread over 180 um of the spine, and its clock gate stood at their middle, 200
# um from ls_ready, which it reads (setup -23.4 ps at the gate's enable). Held as a box of the whole arbiter, its
# entries included, the east end overflowed by 8,293 in global routing. The skid register and its gate alone are
# held in a thin box against the west side of the western staging macro, which has no pins there.
set west_macro_edge [$block dbuToMicrons [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set west_macro_edge [expr {min($west_macro_edge, [$block dbuToMicrons [[$inst getBBox] xMin]])}]
  }
}
held_box ls_arbiter_skid [cells_named {^u_ls_arbiter\.(skid_data_q|skid_tag_q|u_skid_gate)}] \
  [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}] [expr {$west_macro_edge - 1.0}] east 0.3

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
  # a band that reaches a held box ends beside it
  foreach box $::held_boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$box_right <= $left || $box_left >= $right || $box_top <= $low || $box_bottom >= $high} continue
    if {$left + $right < $box_left + $box_right} {
      set right [expr {$box_left - 0.5}]
    } else {
      set left [expr {$box_right + 0.5}]
    }
  }
  if {$right - $left < 5.0} {
    puts "regions: $name left free, since a held box fills its band"
    return 0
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
