source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# The scan inputs had no loads when the ports were buffered, so the chains start at the bare ports. Each gets a buffer
# of its own beside its pin, which the port rules ask for and hold repair does not always leave.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yCenter]))}]
  set name "scan_in_buffer_[regsub -all {\D} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr buffered
}
puts "scan: $buffered scan inputs buffered at their pins"
