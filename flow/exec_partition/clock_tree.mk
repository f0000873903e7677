# clock tree
# Without a non-default rule the clock nets, held to two layers by the rules, route without overflow.
# One buffer size keeps the levels alike, and the clock layers' resistance comes from the rules.
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/clock_tree_post.tcl
