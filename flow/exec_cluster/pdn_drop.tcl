# usage: DROP_ODB=DB DROP_NET=NET DROP_BUMPS=TOML DROP_POWER=TSV DROP_OUT=DIR openroad -exit pdn_drop.tcl
# Static drop of one supply net with the feed points of bumps.tcl, set up as the sign-off run sets it up. TSV is
# the power run's instances.tsv (instance, cell, ..., total_w), and the macros' own figures are added below.
read_db $::env(DROP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(DROP_NET)]
set out $::env(DROP_OUT)
file mkdir $out

# sign-off's resistances for the kit, ohm a square and ohm a cut
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

set volts 0.7
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# instance power
set added {exec_partition 0.08722 fakeregfile_128x64 0.003 fakeram7_64x256 0.003}
set watts {}
set table [open $::env(DROP_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  if {[dict exists $added $master]} { set power [expr {$power + [dict get $added $master]}] }
  if {$power > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
  }
}
puts [format "drop: %.1f mW on %s" [expr {$total * 1e3}] [$net getName]]

# The solver feeds a net over all its pins, so the pins become wires and the feed points become the pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net probe_source] }
set pin [odb::dbBPin_create $port]

# Each feed point becomes a square as wide as the strap under it, kept on the strap, as sign-off does.
set source [open $::env(DROP_BUMPS)]
set inside 0
set points 0
while {[gets $source line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> name]} { set inside [expr {$name eq [$net getName]}] }
  if {!$inside || ![regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line -> layer x y]} continue
  set x [$block micronsToDbu $x]
  set y [$block micronsToDbu $y]
  set found 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$found || [$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set width [expr {min([$box getDX], [$box getDY])}]
      set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set bottom [expr {min(max($y - $width / 2, [$box yMin]), [$box yMax] - $width)}]
      odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]
      incr points
      set found 1
    }
  }
}
close $source
$pin setPlacementStatus FIRM
puts "drop: $points feed points"

set stem $out/[$net getName]
analyze_power_grid -net [$net getName] -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
# The netlist writer stops at the sinks with an error, after the resistors that ir_layers.py reads.
catch {write_pg_spice -net [$net getName] $stem.sp}
