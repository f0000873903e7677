source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
set ::eco_log [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
eco_read_spef $::env(ECO_SPEF)

# Threshold-voltage swaps keep every outline and wire, so the routed parasitics stand. In run J the ECO round's route
# moved the top's setup by -11.7 ps and its hold by -6.4 ps from the estimates of the passes before it. Setup and
# hold swaps run in sessions of their own (ECO_SWAPS), since a hold swap after the setup passes in one session
# stopped on a segmentation fault in the global router's callback.
set kind $::env(ECO_SWAPS)
if {[eco_misses "standing, $kind"]} {
  set_dont_use $::env(DONT_USE_CELLS)
  est::set_parasitics_src placement
  global_route -start_incremental
  set swaps 0
  if {$kind eq "setup"} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [$inst getMaster]
    }
    for {set pass 1} {$pass <= 4 && [sta::worst_slack -max] < 0} {incr pass} {
      repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -skip_last_gasp -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
      eco_read_spef $::env(ECO_SPEF)
      eco_misses "routed swap pass $pass"
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] eq [$inst getMaster]} continue
      if {![eco_same_outline [[dict get $masters [$inst getName]] getName] [$inst getMaster]]} {
        error "eco: [$inst getName] changed outline in a routed swap pass"
      }
      incr swaps
    }
  } elseif {$kind eq "slew"} {
    if {[sta::max_slew_violation_count]} {
      set swaps [expr {[llength [eco_slew_swaps $::env(ECO_ROUTED_HOLD_MARGIN) $::env(ECO_SPEF)]] / 2}]
    }
  } elseif {[sta::worst_slack -min] < $::env(ECO_ROUTED_HOLD_MARGIN)} {
    set swaps [expr {[llength [eco_hold_swaps $::env(ECO_ROUTED_HOLD_MARGIN) 40.0 $::env(ECO_SPEF)]] / 2}]
  }
  set line "eco routed swaps for $kind: $swaps"
  puts $line
  puts $::eco_log $line
  eco_read_spef $::env(ECO_SPEF)
  eco_misses "after routed $kind swaps"
  if {$swaps} {
    foreach name {5_4_eco.odb 5_route.odb} {
      orfs_write_db $::env(RESULTS_DIR)/$name
    }
  }
}
close $::eco_log
