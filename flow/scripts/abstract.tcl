set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_TCL)

# the routed database, or a placed one while the top starts early
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# one corner a session, or the fast view takes the slow clock-to-output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Port drivers are left out, because write_timing_model counts the clock port's driver into every arc.
# scan_en stays free, so that the top can time shift through the view.
set ::clock_tree_built [expr {$stage eq "6_final"}]
set file [open $::env(ABSTRACT_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
regsub -all -line {^\s*set_case_analysis\M.*$} $constraints {} constraints
eval $constraints

if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}

# The level above balances its own registers against the mean register latency at the slow and the fast corner.
# The slow session runs first and starts the file.
if {$corner ne "typ"} {
  set latency [open $::env(RESULTS_DIR)/${design}_latency.txt [expr {$corner eq "slow" ? "w" : "a"}]]
  puts $latency "$corner [format %.1f [mean_clock_arrival clk]]"
  close $latency
}
