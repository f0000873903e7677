# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl
