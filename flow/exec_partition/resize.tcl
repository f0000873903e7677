source $::env(PARTITION_HOME)/flow/scripts/rules.tcl
source $::env(PARTITION_HOME)/flow/scripts/scan_enable_tree.tcl
scan_tree_build scan_en

# Nets of 76 and 82 loads spread across the logic band and the bank channels met slew and setup with placed
# estimates, and missed both once routed (394 ps on the repeater of one, 16 ps of setup through the other).
# Placement repair splits such nets.
set_max_fanout 32 [current_design]
