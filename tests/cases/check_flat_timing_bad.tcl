# u_part_ne's clock cut at its port, then a 1.5 ns delay on the last cell of the worst remaining setup path
set port [get_nets u_part_ne/clk]
set cut 0
foreach pin [get_pins -of_objects $port] {
  if {[get_property $pin direction] eq "input"} {
    disconnect_pin $port $pin
    incr cut
  }
}
puts "damage: $cut loads cut from u_part_ne/clk"

set pins [[[lindex [find_timing_paths -path_delay max] 0] path] pins]
set output [lindex $pins 1]
set input [lindex $pins 2]
set_assigned_delay -cell -from $input -to $output 1500
puts "damage: 1500 ps from [get_full_name $input] to [get_full_name $output]"
