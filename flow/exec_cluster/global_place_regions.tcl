source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(CLUSTER_DIR)/bit_regions.tcl
