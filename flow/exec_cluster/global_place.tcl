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

# The staging macros face each other across an 8 um channel that holds their pins. Placement put their read
# multiplexer and the return-bus register west of the macros, and the read data of both macros crossed the western
# macro on M6 (430 of the top's horizontal overflows lay between x = 300 and 350 um). Each bus bit's register and the
# multiplexer cell in front of it are moved into the channel, two bits to a row, and legalized there. A region for
# the registers did worse: the placer kept every other cell out of it, the multiplexer with them, and global routing
# overflowed 30,179 times after 3 iterations, against 1,539 with this move.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend staging [$inst getBBox] }
}
if {[llength $staging] != 2} { error "placement: [llength $staging] staging macros, 2 expected" }
set staging [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $staging]
set west [lindex $staging 0]
set left [expr {[$west xMax] + [$block micronsToDbu 0.3]}]
set height [expr {[$west yMax] - [$west yMin]}]
set moved 0
for {set bit 0} {$bit < 256} {incr bit} {
  # the database keeps the escapes of the netlist's bracketed names
  set register [$block findInst "u_ld_staging.bus_data\\\[$bit\\\]\$_DFF_P_"]
  if {$register eq "NULL"} { error "placement: no return-bus register for bit $bit" }
  set column [expr {$bit % 2}]
  set y [expr {[$west yMin] + ($bit / 2) * $height / 128}]
  $register setLocation [expr {$left + $column * [$block micronsToDbu 1.7]}] $y
  incr moved
  set data [[$register findITerm D] getNet]
  if {[llength [$data getITerms]] != 2} continue
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    [$iterm getInst] setLocation [expr {$left + [$block micronsToDbu 3.6] + $column * [$block micronsToDbu 1.4]}] $y
    incr moved
  }
}
puts "placement: $moved return-bus cells moved into the staging channel"
