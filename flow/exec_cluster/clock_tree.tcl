source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(PROJECT_DIR)/flow/scripts/macro_clocks.tcl
source $::env(PROJECT_DIR)/flow/scripts/clock_levels.tcl

# Placement repair buffers the long clock nets from the pins like any other net. Those buffers come out, so that the
# tree starts at the pin and the trunk can be built in front of it.
set block [ord::get_db_block]
set db [ord::get_db]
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

# partitions and memories leave the clock net, and widely spread gated groups are split, never across a memory
macro_clocks_detach
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "exec_partition"} {
    set box [$inst getBBox]
    lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
clock_gate_split 48 $memories

set ::spine_bottom [$block dbuToMicrons [[[$block findInst u_part_sw] getBBox] yMax]]
set ::spine_top [$block dbuToMicrons [[[$block findInst u_part_nw] getBBox] yMin]]
set ::spine_middle [expr {($::spine_bottom + $::spine_top) / 2}]
set ::centre [expr {[$block dbuToMicrons [[$block getDieArea] xMax]] / 2}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_x [$block dbuToMicrons [[$port getBBox] xCenter]]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach sink $sinks { $sink disconnect }
set trunk_nets {}

# Trunk. The pin drives about 150 um of M7 over the SW partition, where no buffer can stand, to the first buffer at
# the spine. From there 215 um of M6 reach the centre with one repeater halfway, and the H-tree arms have none. At
# SS a repeater's own delay outweighs what the wire adds over these lengths: with placed parasitics the partition
# pins came 264 ps after the corner pin this way, and 325 ps with a repeater every 47 um (runs/top_clock_tree.rst).
# The first buffer stays at the spine's lower edge: at the trunk's height, the pin's net grew by 31 um and the tree
# stage's estimate put every partition pin 12.5 ps later, from the GPU's driver.
set first [clock_buffer clock_trunk_0 [$db findMaster BUFx12f_ASAP7_75t_L] $pin_x [expr {$::spine_bottom + 1}] $port_net]
lappend trunk_nets $first

# The repeater and the centre buffer stand 4 um above the H-tree's buffers. At one height, the repeater's net to the
# centre and the centre's net back west to the H-tree ran side by side on M6, both wide, and one crossed the other
# on M5 or M4 wherever it changed track. Run M's main route left 85 shapes of the centre's net off M6 and M7, and
# the ECO round's route of the repeater's net another 174.
set repeater [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_height [expr {$::spine_middle + 4}]
set middle [clock_buffer clock_trunk_1 $repeater [expr {($pin_x + $::centre) / 2}] $trunk_height $first]
set centre_net [clock_buffer clock_centre $repeater $::centre $trunk_height $middle]
lappend trunk_nets $middle $centre_net

# H-tree to the four partition pins, mirrored, one buffer above each pair of pins
foreach side {west east} bottom {u_part_sw u_part_se} top {u_part_nw u_part_ne} {
  set bottom_pin [[$block findInst $bottom] findITerm clk]
  set top_pin [[$block findInst $top] findITerm clk]
  lassign [$bottom_pin getAvgXY] found x y
  set branch [clock_buffer clock_htree_$side $repeater [$block dbuToMicrons $x] $::spine_middle $centre_net]
  $bottom_pin connect $branch
  $top_pin connect $branch
  lappend trunk_nets $branch
}

# Spine distribution: a balanced binary tree along the spine from the centre to eight taps, each serving the
# registers, clock gates and memories of one eighth of the die's width. Its arrival is matched to the partitions'
# registers after the tree builder has grown the taps' own trees. A tap's clock gates come in groups of 16 under
# buffers of their own: one tree over the 142 gates of the middle column took five levels, and their registers came
# 130 ps after the partitions'.
set spine_master [$db findMaster BUFx12f_ASAP7_75t_L]
lappend trunk_nets {*}[clock_tap_tree clock_spine $centre_net $sinks 0.0 [expr {2 * $::centre}] \
  [expr {$::spine_middle - 2}] 3 $spine_master 16]

# The trunk, the H-tree and the spine distribution take three times the width and the spacing on M6.
# The deck forbids an even multiple of the minimum width on M6 and M7 (M6.W.3, M7.W.3), which the ends of doubled
# wires broke. A wire wider than 0.032 um needs 0.072 um to its neighbours by the layers' spacing tables, and the
# router kept only the rule's spacing, so twice the minimum (0.064 um) left ECO wires too close to the trunk. The
# pin's own net keeps the default rule, since the GPU's driver sees its capacitance and not its resistance. The
# rule names no other layer: doubled on all of them, it put wide via pads on M2 to M5 at each buffer pin, and 57 of
# them stayed off-rectangle (Rect Only) through the detailed router's iterations. M7 is left out too: its reserved
# tracks, blocked every 0.256 um, leave 0.224 um between blockages, and a wire of three widths needs 0.240 um with
# its spacing. Under the rule, the rises of the trunk's nets went to M5 and below, 30 shapes off the clock layers
# on the first buffer's net and 15 on the centre's in run P's route. With the rule on M6 alone they may rise on M7
# at the default width.
create_ndr -name clock_trunk -spacing {M6 *3} -width {M6 *3}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the register port's clock gets its tree as well
clock_grown_nets [list [[[$block findBTerm csr_clk] getNet] getName]] 20 30.0
