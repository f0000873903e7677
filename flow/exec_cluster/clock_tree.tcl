source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(PROJECT_DIR)/flow/scripts/macro_clocks.tcl

# Placement repair buffers the long clock nets from the pins like any other net. Those buffers come out, so that the
# tree starts at the pin and the trunk can be built in front of it.
set block [ord::get_db_block]
foreach port {clk csr_clk} {
  set net [[$block findBTerm $port] getNet]
  set removed 0
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock tree: $removed buffers taken off $port"
}

macro_clocks_detach

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# spine between the partition rows
set ::spine_bottom [$block dbuToMicrons [[[$block findInst u_part_sw] getBBox] yMax]]
set ::spine_top [$block dbuToMicrons [[[$block findInst u_part_nw] getBBox] yMin]]
set ::spine_middle [expr {($::spine_bottom + $::spine_top) / 2}]
set ::centre [expr {[$block dbuToMicrons [[$block getDieArea] xMax]] / 2}]

# Trunk from the corner pin north over the SW partition on M7 to the spine, then east along the spine on M6 to the
# centre, one buffer at each end of the spine run. The rules hold clock nets to M6 and M7. The stock tree then grows
# from a root buffer at the centre, so that its own balancing starts where the H-tree to the partitions does.
set db [ord::get_db]
set port [$block findBTerm clk]
set port_net [$port getNet]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach sink $sinks { $sink disconnect }
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set pin_x [$block dbuToMicrons [[$port getBBox] xCenter]]
set trunk [clock_buffer clock_trunk_0 $trunk_master $pin_x [expr {$::spine_bottom + 1}] $port_net]
set trunk [clock_buffer clock_trunk_1 $trunk_master $::centre $::spine_middle $trunk]

# The clock gates get a root of their own. Their registers sit a gate and a leaf tree further down than the plain
# registers, and the tree builder balances the two only coarsely, so the levels are matched at the roots after it.
set root_master [$db findMaster BUFx12_ASAP7_75t_L]
set registers [clock_buffer clock_register_root $root_master $::centre [expr {$::spine_middle + 2}] $trunk]
set gates [clock_buffer clock_gate_root $root_master $::centre [expr {$::spine_middle + 4}] $trunk]
set gate_count 0
foreach sink $sinks {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
    $sink connect $gates
    incr gate_count
  } else {
    $sink connect $registers
  }
}
puts "clock tree: [expr {[llength $sinks] - $gate_count}] register and $gate_count clock gate pins of the spine behind the trunk"
