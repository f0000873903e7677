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
# With the tag boxes at the spine's middle, global placement packed the register port's cells into the top of the
# north channel, beyond the legalizer's default reach of 100 rows (DPL-0036). It may move a cell 400 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}
