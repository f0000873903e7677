# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl

# repair on the routed database: slew to 85% of the limit, hold with 5 ps to spare
export ECO_SLEW_MARGIN = 15
export ECO_HOLD_MARGIN = 5
