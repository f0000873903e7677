# routing
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
