# routed parasitics from the flow's extraction rules, the same at both corners
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  eco_read_spef $name
}

proc eco_read_spef {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# setup at the slow corner, hold at the fast one, slew at both
proc eco_misses {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  set slew_count [sta::max_slew_violation_count]
  set line [format "eco %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, %d slew pins" $label \
    $setup $setup_count $hold $hold_count $slew_count]
  puts $line
  puts $::eco_log $line
  return [expr {$setup_count + $hold_count + $slew_count}]
}
