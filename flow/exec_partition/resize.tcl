source $::env(PARTITION_HOME)/flow/scripts/rules.tcl
source $::env(PARTITION_HOME)/flow/scripts/scan_enable_tree.tcl
scan_tree_build scan_en
