# clock tree
# Without a non-default rule the clock nets, held to two layers by the rules, route without overflow.
# One buffer size keeps the levels alike, and the clock layers' resistance comes from the rules.
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/clock_tree_post.tcl
# A margin of 20 ps wanted 3,735 hold buffers on 8,609 endpoints and left no room to legalize them; the few macro
# write-data paths that sign-off still finds under 10 ps are mended on the routed database.
export HOLD_SLACK_MARGIN = 10
# Routed setup came out 16 ps under what the tree and the global route left, so both repair to 20 ps.
export SETUP_SLACK_MARGIN = 20
