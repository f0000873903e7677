# setup after placement; the slow corner sets it
report_wns -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_5_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance} >> $::env(REPORTS_DIR)/3_5_setup.rpt
