set corner $::env(ABSTRACT_CORNER)
source $::env(PLATFORM_TCL)
# the placed database, or the globally placed one in CI
set placed [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$placed.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Port drivers are left out, because write_timing_model counts the clock port's driver into every arc.
# scan_en stays free, so that the top can time shift through the view.
set file [open $::env(PARTITION_CONSTRAINTS)/exec_partition.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
regsub -all -line {^\s*set_case_analysis\M.*$} $constraints {} constraints
eval $constraints

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name exec_partition_$corner $::env(RESULTS_DIR)/exec_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/exec_partition.lef
}
