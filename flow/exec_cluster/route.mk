# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl
