# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/global_route.tcl
# Timing is repaired after the tree only. Repair on global-route parasitics adds buffers at the crowded east end of
# the spine, and what remains is left to sign-off.
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl
