read_db $::env(SCAN_DB)

if {$::env(SCAN_DAMAGE) ne ""} {
  source $::env(SCAN_DAMAGE)
}

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
puts "scan flops $flops"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
