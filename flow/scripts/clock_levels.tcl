# Clock buffers placed by hand, and the matching of clock groups after the tree builder.

source [file join [file dirname [info script]] scan_enable_tree.tcl]
set ::clock_delay_count 0
# one BUFx4 behind a root at SS and FF, until a match measures it
set ::clock_step {slow 20.0 fast 12.0}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# sinks below a net through the tree's buffers, as {registers gates}; a clock gate ends the search, and the tree
# builder's dummy loads, which drive nothing, are passed over
proc clock_members {net} {
  set registers {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match *DF* $master]} {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return [list $registers $gates]
}

# mean register clock arrival of each group at the slow and the fast corner, in ps
proc clock_group_means {groups} {
  estimate_parasitics -placement
  set group_of {}
  dict for {group names} $groups {
    foreach name $names { dict set group_of $name $group }
  }
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    # the timer escapes brackets in names where the database may not
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $group_of $name]} continue
    set group [dict get $group_of $name]
    dict for {corner time} $corners {
      dict lappend sums $group $corner [sta::time_sta_ui $time]
    }
  }
  set means {}
  dict for {group names} $groups {
    foreach corner {slow fast} {
      if {![dict exists $sums $group] || ![dict exists [dict get $sums $group] $corner]} {
        error "clock levels: no register of $group is timed at $corner"
      }
      set times [dict get $sums $group $corner]
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# a chain of delay buffers on a clock cell's output, between the cell and its loads
proc clock_delay_after {inst count master} {
  set block [ord::get_db_block]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  lassign [$inst getLocation] x y
  set driver $output
  $output disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::clock_delay_count]
    set link [odb::dbNet_create $block ${name}_in]
    $link setSigType CLOCK
    $driver connect $link
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $link
    set driver [$buffer findITerm Y]
  }
  $driver connect $net
}

# the same chain between a clock gate's input net and its clock pin
proc clock_delay_before {inst count master} {
  set block [ord::get_db_block]
  set input [$inst findITerm CLK]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  set driver ""
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [expr {$driver eq "" ? $net : [$driver getNet]}]
    set link [odb::dbNet_create $block ${name}_out]
    $link setSigType CLOCK
    set driver [$buffer findITerm Y]
    $driver connect $link
  }
  $input connect [$driver getNet]
}

# Delay buffers go behind each group's driver while a whole buffer still fits below the target at both corners, so
# that no group passes the target. The first buffer of each group measures what one adds there, since behind
# a clock gate it also takes the gate's load away. Groups later than the target are left as they are.
proc clock_match_groups {groups drivers master target {rounds 4} {ahead 0}} {
  set delay [expr {$ahead ? "clock_delay_before" : "clock_delay_after"}]
  set means [clock_group_means $groups]
  set latest $target
  set steps {}
  for {set round 0} {$round < $rounds} {incr round} {
    puts "clock levels: round $round, [clock_spread $means] ps between group means"
    set added 0
    set first {}
    dict for {group names} $groups {
      set lags [lmap corner {slow fast} {expr {[dict get $latest $corner] - [dict get $means $group $corner]}}]
      if {![dict exists $steps $group]} {
        if {[tcl::mathfunc::min {*}$lags] < 8.0} continue
        $delay [dict get $drivers $group] 1 $master
        lappend first $group
        incr added
        continue
      }
      lassign [dict get $steps $group] slow fast
      set count [expr {int(floor(min([lindex $lags 0] / $slow, [lindex $lags 1] / $fast)))}]
      if {$count < 1} continue
      $delay [dict get $drivers $group] $count $master
      incr added $count
    }
    if {!$added} break
    set before $means
    set means [clock_group_means $groups]

    # a step under 5 ps is no measure, and the median of the others stands in
    set measured {}
    foreach group $first {
      set step [lmap corner {slow fast} {expr {[dict get $means $group $corner] - [dict get $before $group $corner]}}]
      dict set steps $group $step
      if {[tcl::mathfunc::min {*}$step] >= 5.0} { lappend measured $step }
    }
    if {[llength $first]} {
      if {![llength $measured]} { error "clock levels: one [$master getName] added under 5 ps in every group" }
      set typical [list [lindex [lsort -real [lmap step $measured {lindex $step 0}]] [expr {[llength $measured] / 2}]] \
        [lindex [lsort -real [lmap step $measured {lindex $step 1}]] [expr {[llength $measured] / 2}]]]
      set ::clock_step [dict create slow [lindex $typical 0] fast [lindex $typical 1]]
      foreach group $first {
        if {[tcl::mathfunc::min {*}[dict get $steps $group]] < 5.0} { dict set steps $group $typical }
      }
      puts [format "clock levels: one %s adds %.1f ps at slow and %.1f ps at fast, median of %d groups" \
        [$master getName] {*}$typical [llength $measured]]
    }
  }
  set order [lsort -real -index 1 [lmap group [dict keys $means] {list $group [dict get $means $group slow] [dict get $means $group fast]}]]
  foreach entry [concat [lrange $order 0 2] [lrange $order end-2 end]] {
    puts [format "clock levels: %s at %.1f ps slow, %.1f fast" {*}$entry]
  }
  puts "clock levels: [dict size $means] groups within [clock_spread $means] ps of each other's means"
  return $means
}

proc clock_spread {means} {
  set spread 0.0
  foreach corner {slow fast} {
    set times [lmap group [dict keys $means] {dict get $means $group $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return [format %.1f $spread]
}

# A clock gate whose registers spread across a level gets a deep tree of long wires, and its registers then come
# last: a memory-queue entry of 256 registers spans the partition's width. Such a gate is split into clones of the
# same inputs, one for each group of at most size registers by location. Every gate then stands at its group's
# centre, because placement leaves a gate beside its enable logic: at the top the staging rows' gates and the
# original of a split gate came 100 ps after the clones.
proc clock_gate_centre {gate group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Groups of at most size registers by location, split further while a group spans more than reach in x or y.
proc clock_reach_groups {items size reach} {
  set groups {}
  foreach group [scan_tree_groups $items $size] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $group] < 2 || $span <= $reach} {
      lappend groups $group
    } else {
      lappend groups {*}[clock_reach_groups $group [expr {([llength $group] + 1) / 2}] $reach]
    }
  }
  return $groups
}

# A group never spans one of the walls, boxes in database units such as the top's memories: registers on two sides
# of a memory get gates of their own, or their tree crosses the memory where only M6 runs over it.
proc clock_gate_split {size {walls {}}} {
  set block [ord::get_db_block]
  set split 0
  set clones 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set zones {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set zone {}
      foreach wall $walls {
        lassign $wall left bottom right top
        lappend zone [expr {$x < $left ? "w" : $x > $right ? "e" : $y < $bottom ? "s" : "n"}]
      }
      dict lappend zones $zone [list $iterm $x $y]
    }
    if {![dict size $zones]} continue
    set groups {}
    dict for {zone items} $zones {
      lappend groups {*}[scan_tree_groups $items $size]
    }
    clock_gate_centre $gate [lindex $groups 0]
    if {[llength $groups] == 1} continue
    incr split
    foreach group [lrange $groups 1 end] {
      set name clock_gate_clone_[incr ::clock_gate_clones]
      set clone [odb::dbInst_create $block $master $name]
      clock_gate_centre $clone $group
      foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      incr clones
    }
  }
  puts "clock gates: $split gates over $size registers split, $clones clones added"
}
set ::clock_gate_clones 0

# A leaf of the tree builder whose registers span more than reach um in x or y is split into buffers of the same
# master, on the same input net, one for each group by location, so the tree keeps its depth. A leaf buffer more
# than half of reach from its registers' centre moves there, with the tree builder's dummy loads on its net.
proc clock_leaf_split {reach} {
  set block [ord::get_db_block]
  set reach [$block micronsToDbu $reach]
  set leaves 0
  set moved 0
  set clones 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    set output [[$buffer findITerm Y] getNet]
    set input [[$buffer findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set items {}
    set dummies {}
    set leaf 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
    if {!$leaf || ![llength $items]} continue
    set groups [clock_reach_groups $items [llength $items] $reach]
    set first [lindex $groups 0]
    set x [expr {[tcl::mathop::+ {*}[lmap item $first {lindex $item 1}]] / double([llength $first])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $first {lindex $item 2}]] / double([llength $first])}]
    lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
    if {[llength $groups] == 1 && hypot($x - $buffer_x, $y - $buffer_y) <= $reach / 2.0} continue
    clock_gate_centre $buffer $first
    foreach dummy $dummies {
      clock_gate_centre $dummy $first
    }
    incr moved
    if {[llength $groups] == 1} continue
    incr leaves
    foreach group [lrange $groups 1 end] {
      set name [$buffer getName]_split_[incr ::clock_leaf_clones]
      set clone [odb::dbInst_create $block [$buffer getMaster] $name]
      clock_gate_centre $clone $group
      [$clone findITerm A] connect $input
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$clone findITerm Y] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      incr clones
    }
  }
  puts "clock leaves: $moved leaf buffers moved to their registers, $leaves of them over\
    [$block dbuToMicrons $reach] um split with $clones buffers added"
}
set ::clock_leaf_clones 0

# A balanced binary tree along a row from a root at its middle to 2^levels taps, one for each column of the span,
# and at each tap a root for the plain registers and one for the clock gates. The sinks go to the tap of their
# column. Where a column holds more than gate_group clock gates, its gate root, made a BUFx16f, drives one buffer
# for each group of that many gates by location, at the group's centre, and these nets get no tree: the tree builder
# put two levels under nine gates. Returns the distribution nets above the roots, and sets ::clock_taps to the
# {registers gates} root nets and ::clock_gate_groups to the groups' nets.
proc clock_tap_tree {prefix input sinks left width y levels master {gate_group 0}} {
  set block [ord::get_db_block]
  set centre [expr {$left + $width / 2}]
  set level_nets [list [list $centre [clock_buffer ${prefix}_root $master $centre $y $input]]]
  set built [list [lindex $level_nets 0 1]]
  set span [expr {$width / 2}]
  for {set level 1} {$level <= $levels} {incr level} {
    set span [expr {$span / 2}]
    set next {}
    foreach entry $level_nets {
      lassign $entry x net
      foreach direction {-1 1} {
        set child_x [expr {$x + $direction * $span}]
        set child [clock_buffer ${prefix}_${level}_[llength $next] $master $child_x $y $net]
        lappend next [list $child_x $child]
        lappend built $child
      }
    }
    set level_nets $next
  }

  set ::clock_taps {}
  foreach entry $level_nets {
    lassign $entry x net
    set index [llength $::clock_taps]
    set registers [clock_buffer ${prefix}_tap_${index}_registers $master $x [expr {$y - 2}] $net]
    set gates [clock_buffer ${prefix}_tap_${index}_gates $master $x [expr {$y + 2}] $net]
    lappend ::clock_taps [list $registers $gates]
  }
  set slot [expr {$width / [llength $::clock_taps]}]
  set counts [lrepeat [llength $::clock_taps] 0]
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y_sink
    set index [expr {min([llength $::clock_taps] - 1, max(0, int(([$block dbuToMicrons $x] - $left) / $slot)))}]
    set gate [string match ICG* [[[$sink getInst] getMaster] getName]]
    $sink connect [lindex $::clock_taps $index $gate]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  puts "clock tree: [llength $sinks] clock pins on [llength $::clock_taps] taps ([join $counts { }])"

  set ::clock_gate_groups {}
  set ::clock_gate_roots_split {}
  if {$gate_group > 0} {
    foreach pair $::clock_taps {
      set gate_net [lindex $pair 1]
      set items {}
      foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y_gate
        lappend items [list $iterm $x $y_gate]
      }
      if {[llength $items] <= $gate_group} continue
      set index 0
      foreach group [scan_tree_groups $items $gate_group] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
        set y_group [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
        set name [string map {_net {}} [$gate_net getName]]_[incr index]
        foreach item $group { [lindex $item 0] disconnect }
        set net [clock_buffer $name $master [$block dbuToMicrons $x] [$block dbuToMicrons $y_group] $gate_net]
        foreach item $group { [lindex $item 0] connect $net }
        lappend ::clock_gate_groups $net
      }
      lappend ::clock_gate_roots_split $gate_net
      [macro_clocks_driver $gate_net] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      puts "clock tree: [llength $items] clock gates behind [$gate_net getName] in $index groups"
    }
  }
  return $built
}

# The tree builder grows trees only on the nets named: the taps' roots, the clock gates' outputs and any others
# given. The gates' output nets are renamed first, because the builder splits its list of names at blanks and
# bracketed names lose their escapes on the way. A gate of at most direct registers becomes an ICGx4 and drives
# them without a tree, since the builder puts two levels under a handful of registers. With reach set, that is only
# where the registers' box has at most that half perimeter in um: at the top the staging rows' gates drove 12
# registers spread over up to 172 um, whose clock pins then had 215 ps of slew at TT.
proc clock_grown_nets {others {direct 0} {reach 0.0}} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set grown {}
  foreach pair $::clock_taps {
    foreach net $pair {
      if {$net ni $::clock_gate_roots_split} { lappend grown [$net getName] }
    }
  }
  set gated 0
  set driving 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    $output rename clock_gated_$gated
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set near 1
    if {$reach > 0.0 && [llength $loads]} {
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]}]
      set near [expr {[$block dbuToMicrons $span] <= $reach}]
    }
    if {[llength $loads] <= $direct && $near} {
      if {[[$inst getMaster] getName] in {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}} {
        $inst swapMaster $strong
      }
      incr driving
    } else {
      lappend grown clock_gated_$gated
    }
    incr gated
  }
  lappend grown {*}$others
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $grown { }]}"
  puts "clock tree: the tree builder grows [llength $grown] nets, $driving clock gates drive their registers directly"
}

# Groups of the taps' trees matched to a target, {slow ps fast ps}, or to their latest group where it is empty:
# first the plain registers of each tap behind their root, then each tap's gate root by the delay that its latest
# gated group still lacks, then each gate by the rest. Returns the means of every group. With ahead set, a gate's
# own delay goes on its clock input rather than its output, so that the gate's clock is as late as its registers
# allow and its enable keeps the time.
proc clock_match_taps {master target {ahead 0}} {
  set block [ord::get_db_block]
  set tap_groups {}
  set tap_drivers {}
  set gate_groups {}
  set gate_drivers {}
  set gate_roots {}
  foreach pair $::clock_taps {
    lassign $pair register_net gate_net
    set root [macro_clocks_driver $register_net]
    lassign [clock_members $register_net] registers stray
    if {[llength $stray]} { error "clock levels: clock gates behind [$root getName]" }
    if {[llength $registers]} {
      dict set tap_groups [$root getName] $registers
      dict set tap_drivers [$root getName] $root
    }
    set gate_root [macro_clocks_driver $gate_net]
    lassign [clock_members $gate_net] stray gates
    if {[llength $stray]} { error "clock levels: registers behind [$gate_root getName] without a gate" }
    foreach gate $gates {
      lassign [clock_members [[$gate findITerm GCLK] getNet]] members nested
      if {[llength $nested]} { error "clock levels: clock gates behind [$gate getName]" }
      if {![llength $members]} continue
      dict set gate_groups [$gate getName] $members
      dict set gate_drivers [$gate getName] $gate
      dict lappend gate_roots [$gate_root getName] [$gate getName]
    }
  }

  if {![dict size $target]} {
    set means [clock_group_means [dict merge $tap_groups $gate_groups]]
    foreach corner {slow fast} {
      dict set target $corner [tcl::mathfunc::max {*}[lmap group [dict keys $means] {dict get $means $group $corner}]]
    }
  }
  puts [format "clock levels: target %.1f ps at slow, %.1f at fast" [dict get $target slow] [dict get $target fast]]
  set tap_means [clock_match_groups $tap_groups $tap_drivers $master $target]

  set gate_means [clock_group_means $gate_groups]
  dict for {root_name names} $gate_roots {
    set count 1000
    foreach name $names {
      foreach corner {slow fast} {
        set lag [expr {[dict get $target $corner] - [dict get $gate_means $name $corner]}]
        set count [expr {min($count, int(floor($lag / [dict get $::clock_step $corner])))}]
      }
    }
    puts "clock levels: $root_name takes $count delay buffers for [llength $names] clock gates"
    if {$count > 0} { clock_delay_after [$block findInst $root_name] $count $master }
  }
  return [dict merge $tap_means [clock_match_groups $gate_groups $gate_drivers $master $target 4 $ahead]]
}
