source $::env(PROJECT_DIR)/constraints/exec_cluster.func.sdc

# Scan enable is left free in the flow, so that repair also sees the shift paths. It changes only around a shift, so
# its own paths are given most of the shift period.
unset_case_analysis [get_ports scan_en]
set_max_delay 9000 -from [get_ports scan_en]

