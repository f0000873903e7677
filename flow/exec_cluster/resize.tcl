source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_enable_tree.tcl
scan_tree_build scan_en
