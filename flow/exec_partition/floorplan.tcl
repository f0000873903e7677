source $::env(PARTITION_HOME)/flow/scripts/scan_replace.tcl
source $::env(PARTITION_HOME)/flow/scripts/rules.tcl
