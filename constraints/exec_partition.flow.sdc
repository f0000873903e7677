source $::env(PARTITION_CONSTRAINTS)/exec_partition.func.sdc

# scan_en stays free in the flow, so that shift paths get hold repair and gated registers stay timed
unset_case_analysis [get_ports scan_en]
