# swap LVT logic cells for their SLVT twins until 40% of the logic cells are SLVT
set db [ord::get_db]
set logic {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} { lappend logic $inst }
}
set wanted [expr {int(0.4 * [llength $logic]) + 1}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "damage: $swapped cells swapped to SLVT"
