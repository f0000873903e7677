# The tree builder gives macros a tree of their own, balanced apart from the registers, so the
# macros' clock pins leave the clock net before the tree is built and join a leaf net afterwards.
proc macro_clocks_detach {} {
  set block [ord::get_db_block]
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$master getName]]
      $iterm disconnect
    }
  }
  puts "macro clocks: [llength $::macro_clock_pins] clock pins detached"
}

# Each pin of the masters named gets a buffer of its own beside it, fed from the parent net of the nearest leaf
# buffer of the tree built from the pin's old net, so that the macro is clocked with the registers around it.
proc macro_clocks_attach {{masters *} {buffer BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name master_name
    if {![string match $masters $master_name]} continue
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]

      # a leaf drives registers, and no buffer or clock gate of the tree
      set registers 0
      set inner 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_master [[[$load getInst] getMaster] getName]
        if {[string match *DF* $load_master]} { incr registers }
        if {[regexp {^(clkbuf|delaybuf)} [[$load getInst] getName]] || [string match ICG* $load_master]} { incr inner }
      }
      if {!$registers || $inner || [macro_clocks_root $net] ne $root_name} continue
      lassign [$inst getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }

    # a clock gate that drove the macro alone has no tree, and takes the pin back
    if {$best eq ""} {
      set net [$block findNet $root_name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || ![[lindex [$net getITerms] 0] isOutputSignal]} {
        error "macro clocks: no leaf net of $root_name for $inst_name/$pin_name"
      }
      $iterm connect $net
      puts "macro clocks: $inst_name/$pin_name back on [$net getName]"
      continue
    }

    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_[llength [lsearch -all -glob [lmap other [$block getInsts] {$other getName}] clkbuf_macro_*]]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block "[$buffer getName]_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts "macro clocks: $inst_name/$pin_name behind [$buffer getName] on [$parent getName], beside [$best getName]"
  }
}

# the clock net at the root of the buffers above a net
proc macro_clocks_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Moves a macro's clock buffer one level up the tree, onto the net in front of the buffer that drove it, so that the
# macro is clocked one stage earlier. Returns 0 where no buffer of the tree is left above.
proc macro_clocks_raise {inst_name pin_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set own [macro_clocks_driver [$iterm getNet]]
  if {$own eq "" || ![string match clkbuf_macro_* [$own getName]]} { return 0 }
  set input [$own findITerm A]
  set parent [macro_clocks_driver [$input getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { return 0 }
  $input disconnect
  $input connect [[$parent findITerm A] getNet]
  return 1
}

proc macro_clocks_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Delay buffers between a macro's clock buffer and its pin, for a macro clocked earlier than the registers around it
proc macro_clocks_lower {inst_name pin_name count master} {
  set block [ord::get_db_block]
  set own [macro_clocks_driver [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
  if {$own eq "" || ![string match clkbuf_macro_* [$own getName]] || $count < 1} { return 0 }
  clock_delay_after $own $count $master
  return $count
}
