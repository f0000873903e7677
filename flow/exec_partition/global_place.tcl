source $::env(PARTITION_HOME)/flow/scripts/scan_stitch.tcl

# setup at the slow corner before repair
report_wns -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_3_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance} >> $::env(REPORTS_DIR)/3_3_setup_slow.rpt
