# 300 ps added to the first buffers of u_part_ne's clock tree
sta::worst_slack -max
set delayed 0
foreach pin [get_pins -of_objects [get_nets u_part_ne/clk]] {
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} continue
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $pin arrival_max_rise]}]
    set_assigned_delay -cell -from $pin -to $output [expr {$delay + 300.0}]
    incr delayed
  }
}
puts "damage: 300 ps added on $delayed clock arcs in u_part_ne"
