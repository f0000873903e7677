# The ld_data input register moves between the staging macros and its pins, where the port budget puts it, ahead of the
# scan stitching. Global placement spread it over every channel around the macros, whose write pins it feeds, and
# crowded the mouth of the channel under the western macro, where the east end's buses cross. A placement region
# for it crashed the legalizer (signal 11 in its padding check). Each flop goes to its pin's height, in four
# columns of scan flops with their padding.
set block [ord::get_db_block]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set column_left [expr {$east_edge + [$block micronsToDbu 1.0]}]
set column_pitch [$block micronsToDbu 1.512]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_ld_staging\.input_data_q\[([0-9]+)\]} $name -> bit]} continue
  set port [$block findBTerm "ld_data\[$bit\]"]
  if {$port eq "NULL"} { error "east: no pin for $name" }
  $inst setLocation [expr {$column_left + ($bit % 4) * $column_pitch}] [[$port getBBox] yMin]
  incr moved
}
puts "east: $moved flops of the ld_ input register moved beside the pins"

# Port buffering had put about 120 of the ld_ input buffers in the channel between the staging macros, so each of
# those bits crossed the eastern macro on M6 twice, and global routing overflowed there by 202. The buffers of the
# east interfaces go to their pins.
set core_right [[$block getCoreArea] xMax]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(ld|ls)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst isFixed] || ![regexp {^(BUF|HB)} [$master getName]]} continue
    $inst setLocation [expr {$core_right - [$master getWidth]}] [[$bterm getBBox] yMin]
    incr moved
  }
}
puts "east: $moved port buffers of the ld_ and ls_ pins moved beside them"

# The landing multiplexer takes both staging macros' read data, whose pins face each other across the channel
# between the macros. Placed west of the western macro, a bit takes two wires across it on M6, the only layer there,
# and global routing overflowed by 164 to 241 over that macro in runs whose placement left 68 bits there. Each cell
# on a read data net goes to the channel at its pin's height, in four columns. Locked there through global
# placement instead, the cells made the placer revert to an early iteration (GPL-0999), and 4,257 cells then failed
# legalization.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set channel_left [expr {[[[lindex $macros 0] getBBox] xMax] + [$block micronsToDbu 1.0]}]
set moved {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match {rd_out*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || [dict exists $moved $inst]} continue
      $inst setLocation [expr {$channel_left + ([dict size $moved] % 4) * $column_pitch}] $y
      dict set moved $inst 1
    }
  }
}
if {[dict size $moved] < 256} { error "east: only [dict size $moved] cells of the landing multiplexer found" }
puts "east: [dict size $moved] cells of the landing multiplexer moved between the staging macros"

# A merge unit's entry select drives its and-or, 270 gates over the unit's data. Placement drew each select flop to
# the next-state logic that loads it, and in the first run with the registered select the final arbiter's stood
# 185 um west of its data and the east pair unit's at one end of its 100 um of data. Each goes to the centre of the
# gates that it drives, past any buffers that timing-driven placement put on its net.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ls_(pair_west|pair_east|arbiter)\.entry_select_q\[} [string map {\\ {}} [$inst getName]]]} continue
  set xs {}
  set ys {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
        continue
      }
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 256} { error "east: [$inst getName] drives only [llength $xs] gates" }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr moved
}
if {$moved != 12} { error "east: $moved entry select flops found, 12 expected" }
puts "east: $moved entry select flops of the merge units moved to the gates that they drive"

# the ls_ output register, held beside its pins through global placement, is legalized from here on
set released 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ls_arbiter\.(out_data|tag_q|out_valid)} [string map {\\ {}} [$inst getName]]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "east: $released flops of the ls_ output register released for legalization"

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# The scan inputs had no loads when the ports were buffered, so the chains start at the bare ports. Each gets a buffer
# of its own beside its pin, which the port rules ask for and hold repair does not always leave.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yCenter]))}]
  set name "scan_in_buffer_[regsub -all {\D} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr buffered
}
puts "scan: $buffered scan inputs buffered at their pins"
