source $::env(PROJECT_DIR)/flow/scripts/rules.tcl

# Past the staging macros the spine's east end has only M6 across them and M2 and M4 in the channels beside them
# for the partitions' memory buses and the load/store ports. With the platform's 25% reserve on every layer, the
# placed top still overflowed there after 15 rerouting iterations. M6 keeps no reserve: it has no pins at the top,
# and with 10% the top overflowed 263 times on M6 after 10 iterations, all over the western staging macro. With 25%
# on M2, 10% on M4 and 15% on M7, a placement overflowed 716 times after 10 iterations (597 on M6 in the south half
# of the spine from x = 300 to 350 um, 118 on M7), so M2 keeps 20%, M4 5% and M7 10%.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# The spine distribution and the H-tree's arms give up the trunk's wide-wire rule here. The distribution's nets run
# along the spine through the east end, where M6 is the only layer over the staging macros. With the rule an arm
# took 200 tracks' worth of an edge of capacity 2 at the NW partition's clock pin, and global routing spent round
# after round taking the rule off single nets. The trunk from the pin to the centre keeps it.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [regexp {^clock_(spine|htree)_} [$net getName]]} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "global route: $relaxed nets of the spine distribution and the H-tree routed with the default rule"

# The repair after global routing aims at 75% of the slew limit, against placement's 85%. After a repair at 85%, the
# detailed route's parasitics put 120 pins of run P over the limit, and the ECO stage's swaps left 8 of them, on long
# nets to placement's buffers and to the clock gates' test enables. The ECO stage sets its own margins.
set ::env(SLEW_MARGIN) 25
