# clock tree
# Without a non-default rule the clock nets, held to two layers by the rules, route without overflow.
# The stock tree takes the spine's registers and clock gates. The partitions and the spine's memories leave the
# clock net first, and the trunk and the partitions' H-tree are built after it.
export PRE_CTS_TCL = $(CLUSTER_DIR)/clock_tree.tcl
# The net from the pin to the root is left alone, since the trunk replaces it.
export CTS_ARGS = -sink_clustering_enable -balance_levels -apply_ndr none -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_DIR)/clock_tree_post.tcl
