source $::env(PARTITION_HOME)/flow/scripts/rules.tcl
source $::env(PARTITION_HOME)/flow/scripts/macro_clocks.tcl
source $::env(PARTITION_HOME)/flow/scripts/clock_levels.tcl
macro_clocks_detach
clock_gate_split 48

# From the pin in the middle of the spine-facing edge a balanced binary tree runs along the logic band to eight
# taps, each with a root for the plain registers and one for the clock gates of its column. Built as one tree from
# the pin, the gates landed anywhere from 126 to 262 ps after it and the registers spread over 80 ps; with the two
# roots at the pin alone, the leaf trees across the whole width put the latest group 400 ps after it.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach sink $sinks { $sink disconnect }
set core [$block getCoreArea]
set left [$block dbuToMicrons [$core xMin]]
set width [$block dbuToMicrons [$core dx]]
set band [expr {[$block dbuToMicrons [$core yMax]] - 28.0}]
clock_tap_tree clock_band $port_net $sinks $left $width $band 3 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
clock_grown_nets {}
