source $::env(PARTITION_HOME)/flow/scripts/rules.tcl
source $::env(PARTITION_HOME)/flow/scripts/macro_clocks.tcl
source $::env(PARTITION_HOME)/flow/scripts/clock_levels.tcl
macro_clocks_detach
clock_gate_split 48

# The clock gates get a root of their own, beside the plain registers' root under the clk pin. Built as one tree,
# the gates landed anywhere from 126 to 262 ps after the pin and the registers spread over 80 ps. The tree builder
# now balances the gates among themselves, and the gated branches are matched to the plain registers afterwards.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_x [$block dbuToMicrons [[$port getBBox] xCenter]]
set pin_y [$block dbuToMicrons [[$port getBBox] yMin]]
set root_master [$db findMaster BUFx12_ASAP7_75t_L]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach sink $sinks { $sink disconnect }
set registers [clock_buffer clock_register_root $root_master [expr {$pin_x - 2}] [expr {$pin_y - 4}] $port_net]
set gates [clock_buffer clock_gate_root $root_master [expr {$pin_x + 2}] [expr {$pin_y - 4}] $port_net]
set gate_count 0
foreach sink $sinks {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
    $sink connect $gates
    incr gate_count
  } else {
    $sink connect $registers
  }
}
puts "clock tree: [expr {[llength $sinks] - $gate_count}] register and $gate_count clock gate pins behind two roots"
