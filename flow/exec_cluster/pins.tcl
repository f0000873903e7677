set block [ord::get_db_block]
set die [$block getDieArea]
set width [$block dbuToMicrons [$die dx]]
set height [$block dbuToMicrons [$die dy]]

# Track centres of a layer between two coordinates in um. On the reserved layer a pin takes the middle track of a group
# of four, and every fourth group is left to the supply lines.
proc edge_tracks {layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set every $::rules_reserved_every
  set found {}
  set index 0
  foreach track $tracks {
    set position [$block dbuToMicrons $track]
    set middle [expr {$index % $every == $every / 2}]
    set supply [expr {($index / $every) % $every == 0}]
    set usable [expr {$layer ne $::rules_reserved_layer || ($middle && !$supply)}]
    if {$usable && $position >= $low && $position <= $high} {
      lappend found $position
    }
    incr index
  }
  return $found
}

# Spreads pins in the given order over an edge segment, on every layer named, at the widest even spacing that
# holds them all. West and east pins run from north to south, north and south pins from west to east.
proc place_edge_pins {pins edge layers low high} {
  set count [llength $pins]
  set slots {}
  foreach layer $layers {
    foreach position [edge_tracks $layer $low $high] {
      lappend slots [list $position $layer]
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {$edge in {west east}} {
    set slots [lreverse $slots]
  }
  if {[llength $slots] < $count} {
    error "pins: $count pins for [llength $slots] tracks on the $edge edge"
  }
  set block [ord::get_db_block]
  set width [$block dbuToMicrons [[$block getDieArea] dx]]
  set height [$block dbuToMicrons [[$block getDieArea] dy]]
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    set wire [$block dbuToMicrons [[[$block getTech] findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list 0.1 $position]; set size [list 0.2 $wire] }
      east  { set location [list [expr {$width - 0.1}] $position]; set size [list 0.2 $wire] }
      north { set location [list $position [expr {$height - 0.1}]]; set size [list $wire 0.2] }
      south { set location [list $position 0.1]; set size [list $wire 0.2] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Edge pins stay 1 um inside the spine, so that no pin faces a partition.
set low [expr {$::spine_low + 1.0}]
set high [expr {$::spine_high - 1.0}]

# decoded operations, reset and test on the west edge
set west [port_names {
  dec0_valid dec0_ready dec0_warp[*] dec0_op[*]
  dec1_valid dec1_ready dec1_warp[*] dec1_op[*]
  dec_full[*] rst_n scan_en scan_in[*] scan_out[*]
}]
place_edge_pins $west west {M4 M6} $low $high

# load and store beats and load return on the east edge
set east [port_names {
  ls_valid ls_ready ls_tag[*] ls_data[*]
  ld_valid ld_tag[*] ld_data[*] ld_credit
}]
place_edge_pins $east east {M4 M6} $low $high

# register port on the north edge, centred over the centre channel
set north [port_names {
  csr_clk csr_rst_n csr_req csr_ack csr_write csr_addr[*] csr_wdata[*] csr_rdata[*]
}]
set group [expr {$::rules_reserved_every * $::rules_reserved_pitch}]
set span [expr {[llength $north] * $group * $::rules_reserved_every / ($::rules_reserved_every - 1)}]
place_edge_pins $north north M7 [expr {($width - $span) / 2}] [expr {($width + $span) / 2}]

# clock at the southwest corner
place_edge_pins [port_names clk] south M7 4.0 [expr {4.0 + 4 * $group}]

# every port on an edge
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pins: [$bterm getName] has no place on an edge"
  }
}
