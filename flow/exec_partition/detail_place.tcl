# setup at the slow corner after resizing and legalization
report_wns -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_5_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance} >> $::env(REPORTS_DIR)/3_5_setup_slow.rpt
