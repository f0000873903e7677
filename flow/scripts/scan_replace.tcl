set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan: the design has no scan_en port" }
set enable_net [$enable_port getNet]

# Plain flops become the scan flop of like drive, under the same name. SDFH has the pins of DFFHQN
# and two more, which swapMaster refuses, so a new instance takes the old one's nets.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net

  # SI is held on the flop's own output until the chains are stitched
  [$scan findITerm SI] connect [lindex $nets 2]
  incr replaced
}

# no register without a scan twin, clock gates and macros aside
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [string match SDFH* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend left "[$inst getName] ([$master getName])"
      break
    }
  }
}
if {[llength $left]} { error "scan: [llength $left] registers have no scan twin: [lrange $left 0 9]" }

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} { set area [expr {$area + [$master getWidth] * [$master getHeight]}] }
}
set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
puts "scan: $replaced flops replaced, standard-cell area [format %.1f $area] um2"
