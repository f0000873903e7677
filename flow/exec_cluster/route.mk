# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl
# no repair after global routing in this pass, which would add the hold buffers left out after the tree
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl
