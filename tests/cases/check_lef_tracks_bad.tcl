# the abstract as the tool writes it with -bloat_occupied_layers, the reserved tracks not opened
set lef $reference
puts "damage: [file tail $lef] checked in place of the delivered abstract"
