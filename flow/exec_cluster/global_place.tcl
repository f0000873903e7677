# The ld_data input register moves between the staging macros and its pins, where the port budget puts it, ahead of the
# scan stitching. Global placement spread it over every channel around the macros, whose write pins it feeds, and
# crowded the mouth of the channel under the western macro, where the east end's buses cross. A placement region
# for it crashed the legalizer (signal 11 in its padding check). Each flop goes to its pin's height, in four
# columns of scan flops with their padding.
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
  if {![regexp {^u_ld_staging\.input_data_q\[([0-9]+)\]} $name -> bit]} continue
  set port [$block findBTerm "ld_data\[$bit\]"]
  if {$port eq "NULL"} { error "east: no pin for $name" }
  $inst setLocation [expr {$column_left + ($bit % 4) * $column_pitch}] [[$port getBBox] yMin]
  incr moved
}
puts "east: $moved flops of the ld_ input register moved beside the pins"

# The ls_ output register goes to the same columns at its own pins' height, because it drives them with no margin
# beyond the pin's wire. Spread by global placement, it missed output setup by 42.5 ps. The arbiter's tag puts the
# pair above the place in the pair, and the port swaps them (ls_tag[15:14]).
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
  incr moved
}
if {$moved < 256} { error "east: only $moved flops of the ls_ output register found" }
puts "east: $moved flops of the ls_ output register moved beside the pins"

# Each flop's load select was merged into the logic ahead of it, which global placement had left by the flop's first
# place, so ls_ready reached the pins' column over 190 ps of repeated wire. Logic that drives only the flop, up to
# two cells deep, joins it, and the long wires fall on the grant data instead, which has the cycle.
proc single_load_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [[$driver getMaster] isSequential] || [$driver isFixed]} { return "" }
  return $driver
}

set joined 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_ls_arbiter\.(out_data|tag_q)\[} $name]} continue
  lassign [$inst getLocation] x y
  set first [single_load_driver [$inst findITerm D]]
  if {$first eq ""} continue
  $first setLocation $x $y
  incr joined
  foreach input [$first getITerms] {
    if {![$input isInputSignal]} continue
    set second [single_load_driver $input]
    if {$second eq ""} continue
    $second setLocation $x $y
    incr joined
  }
}
puts "east: $joined cells of the ls_ output register's load logic moved to their flops"

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# The scan inputs had no loads when the ports were buffered, so the chains start at the bare ports. Each gets a buffer
# of its own beside its pin, which the port rules ask for and hold repair does not always leave.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yCenter]))}]
  set name "scan_in_buffer_[regsub -all {\D} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr buffered
}
puts "scan: $buffered scan inputs buffered at their pins"
