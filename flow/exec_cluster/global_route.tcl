source $::env(PROJECT_DIR)/flow/scripts/rules.tcl

# Past the staging macros the spine's east end has only M6 across them and M2 and M4 in the channels beside them
# for the partitions' memory buses and the load/store ports. With the platform's 25% reserve on every layer, the
# placed top still overflowed there after 15 rerouting iterations; M4 and M6 keep 10% and the vertical layers 15%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
