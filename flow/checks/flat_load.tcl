set corner $::env(FLAT_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set spef_mode [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : "read"}]
if {$corner ni {slow fast}} {
  puts "flat: FLAT_CORNER must be slow or fast, not $corner"
  exit 2
}
set missing {}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
if {$spef_mode ne "none"} { lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF) }
foreach file $inputs {
  if {![file readable $file]} { lappend missing $file }
}
if {![llength $::env(FLAT_LIBS)]} { lappend missing "cell Liberty (FLAT_LIBS is empty)" }
if {[llength $missing]} {
  puts "flat: missing [join $missing {, }]"
  exit 2
}

# cells and memories
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} { read_liberty $kit/$memory.lib }

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design exec_cluster

set partitions {u_part_sw u_part_se u_part_nw u_part_ne}
if {$spef_mode ne "none"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions { read_spef -path $partition $::env(FLAT_PARTITION_SPEF) }
}

# The port budgets refer to the mean arrival over the built tree, which here takes in the partitions' registers.
# The constraints set the output loads after the parasitics are in, so the top's parasitics are read once more to
# time those loads.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {$spef_mode ne "none"} { read_spef $::env(FLAT_TOP_SPEF) }

# The partition's constraints are not read in a flat run, so the bank macros get their 10% derate here.
set banks [get_lib_cells */fakeram_256x128]
if {![llength $banks]} {
  puts "flat: no fakeram_256x128 Liberty cell to derate"
  exit 2
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

set ::flat_loaded $corner
set ::flat_parasitics [expr {$spef_mode ne "none"}]
puts [format "flat: %s corner, %d instances, parasitics %s" $corner [llength [get_cells -hierarchical *]] \
  [expr {$spef_mode eq "none" ? "none (netlists only)" : "[file tail $::env(FLAT_TOP_SPEF)] and 4 x [file tail $::env(FLAT_PARTITION_SPEF)]"}]]
