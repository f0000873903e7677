source $::env(RULES_TCL)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, and the mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries single lines on the middle track of every fourth group of four tracks, VDD and VSS in turn. Next to a
# reserved track the grid generator drops a line, and a wider line would not keep its spacing.
set block [ord::get_db_block]
set tracks [[$block findTrackGrid [[$block getTech] findLayer M7]] getGridX]
set every $::rules_reserved_every
set step [expr {[lindex $tracks [expr {$every * $every}]] - [lindex $tracks 0]}]
set core_left [[$block getCoreArea] xMin]
set first [lindex $tracks [expr {$every / 2}]]
set first [expr {$first + int(ceil(double($core_left - $first) / $step)) * $step}]
set line 0.032
add_pdn_stripe -grid top -layer M7 -width $line -spacing [expr {[$block dbuToMicrons $step] - $line}] \
  -pitch [expr {2 * [$block dbuToMicrons $step]}] -offset [$block dbuToMicrons [expr {$first - $core_left}]]

# The M8 and M9 mesh carries the partitions' current as well as the spine's, about 0.4 W in all, so each supply has a
# 1.6 um strap every 8 um on both layers.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions' supply pins are their M6 straps, and the top's M7 lines cross them.
define_pdn_grid -name partitions -macro -cells exec_partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The memories' supply pins run along M4 under the spine's M5 straps.
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_64x256} -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
