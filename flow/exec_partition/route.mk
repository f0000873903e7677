# routing
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl

# repair on the routed database: slew to 85% of the limit, hold with 5 ps to spare
export ECO_SLEW_MARGIN = 15
export ECO_HOLD_MARGIN = 5
# after the route, threshold-voltage swaps only, to hold with 3 ps to spare
export ECO_ROUTED_HOLD_MARGIN = 3
