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

# OpenSTA keeps the parasitics of a net that crosses a partition port on one side only, because it looks them up by
# the highest net of the driver. Both halves are joined at the partition pin into one net of the top and read last.
set boundary_nets 0
if {$spef_mode ne "none"} {
  source [file join [file dirname [info script]] flat_boundary.tcl]

  # a pin left out of the top's parasitics must have nothing but its own partition on its net
  foreach name $unconnected {
    set instance [lindex [split $name /] 0]
    set outside {}
    foreach net [get_nets -quiet -of_objects [get_pins $name]] {
      foreach pin [get_pins -of_objects $net] {
        if {[string first $instance/ [get_full_name $pin]] != 0} { lappend outside [get_full_name $pin] }
      }
    }
    if {[llength $outside]} {
      puts "flat: $name reaches [join [lrange $outside 0 2] {, }] at the top and has no parasitics there"
      exit 2
    }
  }

  sta::redirect_string_begin
  set code [catch {read_spef $boundary_spef} message]
  set text [sta::redirect_string_end]
  if {$code || [string trim $text] ne ""} {
    puts "flat: reading [file tail $boundary_spef] failed: [string trim "$message $text"]"
    exit 2
  }
  set boundary_nets [llength [lsort -unique [dict values $stitched]]]

  # a driver whose net still misses one side shows up as partially annotated
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial] || $partial} {
    puts "flat: the boundary nets are not fully annotated: [string trim $text]"
    exit 2
  }
}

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
if {$spef_mode ne "none"} {
  puts [format "flat: %d boundary nets stitched for %d partition pins, %d pins unconnected at the top%s" $boundary_nets \
    [dict size $stitched] [llength $unconnected] [expr {[llength $unconnected] ? " ([join $unconnected {, }])" : ""}]]
}
