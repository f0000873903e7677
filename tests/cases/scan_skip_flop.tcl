# Scan chain 7 of the partition loses flop 150: the SI of flop 151 is moved to the net that feeds flop 150,
# so the chain is one flop short and its polarity turns over.
set block [ord::get_db_block]
set chain 7
set position 150

proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[string match BUF* $master]} {
      set found [next_scan_pin [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set index 0} {$index <= $position + 1} {incr index} {
  set si [next_scan_pin $net]
  if {$si eq ""} { error "damage: chain $chain ends before flop [expr {$position + 1}]" }
  if {$index == $position} { set skipped_net [$si getNet] }
  if {$index == $position + 1} {
    $si disconnect
    $si connect $skipped_net
    puts "damage: chain $chain skips [[[next_scan_pin $skipped_net] getInst] getName]"
    break
  }
  set net [[[$si getInst] findITerm QN] getNet]
}
