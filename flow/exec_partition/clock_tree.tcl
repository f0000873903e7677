source $::env(PARTITION_HOME)/flow/scripts/rules.tcl
source $::env(PARTITION_HOME)/flow/scripts/macro_clocks.tcl
macro_clocks_detach
