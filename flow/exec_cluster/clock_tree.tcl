source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(PROJECT_DIR)/flow/scripts/macro_clocks.tcl

# Placement repair buffers the long clock nets from the pins like any other net. Those buffers come out, so that the
# tree starts at the pin and the trunk can be built in front of it.
set block [ord::get_db_block]
foreach port {clk csr_clk} {
  set net [[$block findBTerm $port] getNet]
  set removed 0
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock tree: $removed buffers taken off $port"
}

macro_clocks_detach
