# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export PRE_GLOBAL_PLACE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/global_place.tcl
export PRE_RESIZE_TCL = $(PARTITION_FLOW)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/detail_place.tcl
# slew is repaired to 85% of the limit, since routed wires load more than the placed estimate
export SLEW_MARGIN = 15
export SKIP_REPORT_METRICS = 1
