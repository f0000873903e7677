# placement
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/global_place_regions.tcl
export PRE_RESIZE_TCL = $(CLUSTER_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(CLUSTER_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(CLUSTER_DIR)/placed_timing.tcl
export HOLD_SLACK_MARGIN = 10
# slew is repaired to 85% of the limit, since routed wires load more than the placed estimate
export SLEW_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/global_place.tcl
# The improver of detailed placement moved a cell of the ls_ output register's logic to the end of a full row at the
# core's east edge and then failed its own padding check (DPL-0033), so the top is legalized without it.
export ENABLE_DPO = 0
