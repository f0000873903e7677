# scan_en reaches every scan flop and clock gate. Placement repair sized one buffer for about a hundred pins at a
# time from the placed wire estimate, and the routed nets then missed the slew limit by up to 170 ps at SS. The tree
# is built here instead, after scan stitching and before repair: sinks are split by location into groups of at most
# scan_tree_leaf pins, and the group drivers again into groups of at most scan_tree_fanout, up to the port's net.
set ::scan_tree_leaf 16
set ::scan_tree_fanout 10
set ::scan_tree_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc scan_tree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# splits items {object x y} at the median of the longer side until each group holds at most size items
proc scan_tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_tree_groups [lrange $sorted $half end] $size]]
}

proc scan_tree_build {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm $port] getNet]

  # past the port buffer, if the flow put one there
  set net $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
        && [llength [$port_net getITerms]] == 1} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  # Buffers that timing-driven placement left on the net come out first, and their loads move to the net.
  set items {}
  set removed 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
        continue
      }
      lappend items [list $iterm {*}[scan_tree_location $iterm]]
    }
    if {$current ne $net} {
      set driver [lindex [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $current
      incr removed
    }
  }
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  puts "scan tree: $removed buffers taken off [$net getName]"
  set sinks [llength $items]
  set level 0
  set size $::scan_tree_leaf
  while {[llength $items] > $::scan_tree_fanout} {
    set master [$db findMaster [lindex $::scan_tree_masters [expr {min($level, [llength $::scan_tree_masters] - 1)}]]]
    set drivers {}
    set index 0
    foreach group [scan_tree_groups $items $size] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set name scan_tree_${port}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      set input [$buffer findITerm A]
      lappend drivers [list $input $x $y]
      incr index
    }
    puts "scan tree: level $level, [llength $drivers] [$master getName] for [llength $items] pins"
    set items $drivers
    set size $::scan_tree_fanout
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts "scan tree: $sinks pins of $port behind $level levels, [llength $items] drivers on [$net getName]"
}
