# the D pin of the first plain register found moves to scan_in[0]'s net
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set d [$inst findITerm D]
  if {[$d getNet] eq "NULL" || [$d getNet] eq $net} continue
  $d disconnect
  $d connect $net
  puts "damage: [$inst getName]/D on scan_in\[0\]"
  break
}
