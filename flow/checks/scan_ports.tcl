set database $::env(SCAN_PORTS_DATABASE)
if {![file readable $database]} {
  puts "scan_ports: missing $database"
  exit 2
}
read_db $database
if {[info exists ::env(SCAN_PORTS_DAMAGE)] && $::env(SCAN_PORTS_DAMAGE) ne ""} {
  puts "scan_ports: applying [file tail $::env(SCAN_PORTS_DAMAGE)]"
  source $::env(SCAN_PORTS_DAMAGE)
}
set block [ord::get_db_block]

# The functional constraints take setup off the scan inputs, because with scan_en at 0 no flop selects what they
# carry. That holds only while every load of a scan input, through buffers, inverters and delay cells, is an SI
# pin, or the scan input of a partition whose own run shows the same.
proc scan_port_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set ports 0
set loads 0
set wrong {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  incr ports
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend wrong "[$bterm getName] unconnected"
    continue
  }
  set found [scan_port_loads $net]
  if {![llength $found]} { lappend wrong "[$bterm getName] has no load" }
  foreach iterm $found {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    incr loads
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} continue
    if {[$master getName] eq "exec_partition" && [string match {scan_in\[*} $pin]} continue
    lappend wrong "[$bterm getName] reaches [[$iterm getInst] getName]/$pin"
  }
}
if {!$ports} {
  puts "scan_ports: no scan inputs in $database"
  exit 2
}
set ok [expr {![llength $wrong]}]
puts [format "scan_ports si_only %s  %s: %d scan inputs, %d loads, %d elsewhere%s" [expr {$ok ? "pass" : "FAIL"}] \
  [$block getName] $ports $loads [llength $wrong] [expr {$ok ? "" : " ([join [lrange $wrong 0 4] {, }])"}]]
if {!$ok} {
  puts "scan_ports: FAIL"
  exit 1
}
puts "scan_ports: PASS"
