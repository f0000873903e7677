set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 350

# clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [scan_clock_root [$inst findITerm CLK]] }
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} { return [scan_clock_root [$inst findITerm A]] }
    error "scan: clock of [[$iterm getInst] getName] comes from [$inst getName] ($master)"
  }
  return ""
}

# chains to stitch are those whose scan_out the netlist ties low
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set tie ""
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} continue
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  if {$in_bterm eq "NULL" || [llength [[$in_bterm getNet] getITerms]] != 0} {
    error "scan: scan_in\[$index\] is missing or already has loads"
  }
  lappend chains [list $index $bterm $tie $in_bterm]
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] == 0} { error "scan: no scan_out port is tied low, nothing to stitch" }

# scan flops by clock domain
array unset domain_flops
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "scan: [$inst getName] has no clock" }
  lappend domain_flops($root) $inst
}
set domains [lsort [array names domain_flops]]
set flop_total 0
foreach domain $domains { incr flop_total [llength $domain_flops($domain)] }

# Chains are shared out in proportion to each domain's flops, at least one a domain, so that no chain
# changes clock and none needs a lockup latch.
set chain_total [llength $chains]
set share {}
set given 0
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  set need [expr {max(1, int(ceil(double($count) / $chain_limit)))}]
  dict set share $domain $need
  incr given $need
}
if {$given > $chain_total} { error "scan: $flop_total flops need $given chains, the netlist has $chain_total" }
while {$given < $chain_total} {
  set worst ""
  set worst_length 0
  foreach domain $domains {
    set length [expr {double([llength $domain_flops($domain)]) / [dict get $share $domain]}]
    if {$length > $worst_length} {
      set worst $domain
      set worst_length $length
    }
  }
  dict incr share $worst
  incr given
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}

# Each chain takes a strip of the domain's flops in x, runs down the strip's west half and back up its
# east half, so that both ends lie at the north edge beside the scan pins.
set ordered {}
foreach domain $domains {
  set flops [lsort -integer -index 1 [lmap inst $domain_flops($domain) {scan_location $inst}]]
  set count [llength $flops]
  set pieces [dict get $share $domain]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $count / $pieces}]
    set last [expr {($piece + 1) * $count / $pieces - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    set chain [lmap entry [concat $down $up] {lindex $entry 0}]

    # a chain must not end on a synchronizer's first stage, which would put scan_out behind a crossing
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match *meta* [[lindex $chain $end] getName]]} { incr end -1 }
    if {$end != [llength $chain] - 1} {
      set keep [lindex $chain $end]
      set chain [lreplace $chain $end $end]
      lappend chain $keep
    }
    lappend ordered [list $domain $chain]
  }
}

# stitch: SI from the previous flop's QN, the first from scan_in, scan_out from the last QN through a buffer
set buffer_master NULL
foreach vt {L R SL} {
  if {$buffer_master eq "NULL"} { set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt] }
}
if {$buffer_master eq "NULL"} { error "scan: no BUFx2 of the kit is loaded" }
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length first last"
set longest 0
foreach chain_entry $chains ordered_entry $ordered {
  lassign $chain_entry index out_bterm tie in_bterm
  lassign $ordered_entry domain chain
  set previous [$in_bterm getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set out_net [$out_bterm getNet]
  lassign [$tie getLocation] x y
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set length [llength $chain]
  set longest [expr {max($longest, $length)}]
  puts $report "$index scan_in\[$index\] scan_out\[$index\] $domain $length [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

set order [open $::env(RESULTS_DIR)/scan_chains.order w]
foreach chain_entry $chains ordered_entry $ordered {
  set position 0
  foreach flop [lindex $ordered_entry 1] {
    puts $order "[lindex $chain_entry 0] $position [$flop getName]"
    incr position
  }
}
close $order

if {$longest > $chain_limit} { error "scan: a chain of $longest flops is over $chain_limit" }
puts "scan: $flop_total flops in $chain_total chains ([join [lmap domain $domains {format "%s %d" $domain [dict get $share $domain]}] {, }]), longest $longest"
