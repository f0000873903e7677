set database $::env(VT_DATABASE)
if {![file readable $database]} {
  puts "vt_share: missing $database"
  exit 2
}
read_db $database
if {[info exists ::env(VT_DAMAGE)] && $::env(VT_DAMAGE) ne ""} {
  puts "vt_share: applying [file tail $::env(VT_DAMAGE)]"
  source $::env(VT_DAMAGE)
}
set block [ord::get_db_block]
set limit 35.0

# logic cells by threshold, with fill, decap and tap cells counted apart
set counts {LVT 0 RVT 0 SLVT 0}
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { lappend unknown [$master getName] }
  }
}
if {[llength $unknown]} {
  puts "vt_share: [llength $unknown] cells of no known threshold flavour: [lrange [lsort -unique $unknown] 0 5]"
  exit 2
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  puts "vt_share: no standard cells in $database"
  exit 2
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set ok [expr {$share <= $limit}]
puts [format "vt_share slvt %s  %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%), %d fill, decap and tap cells apart" \
  [expr {$ok ? "pass" : "FAIL"}] [$block getName] $cells [dict get $counts LVT] [dict get $counts RVT] \
  [dict get $counts SLVT] $share $limit $physical]
if {!$ok} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
