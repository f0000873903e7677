source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
set ::eco_log [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
eco_read_spef $::env(ECO_SPEF)

# Threshold-voltage swaps keep every outline and wire, so the routed parasitics stand. In run J the ECO round's route
# moved the top's setup by -11.7 ps and its hold by -6.4 ps from the estimates of the passes before it. Each kind runs
# in a session of its own (ECO_SWAPS), since a hold swap after the setup passes in one session stopped on a
# segmentation fault in the global router's callback.
#
# Only odb's swapMaster keeps a swapped cell's wires. The resizer's swaps in repair_timing destroy the wires of every
# net on the cell, and in run L5d 55 nets reached sign-off open that way (LVS), so the setup session only chooses its
# swaps with repair_timing and writes them to a list (setup), and a fresh session applies the list (setup_apply).
# The global router's callback stopped repair_timing on a segmentation fault unless an incremental global route had
# been started, and one that is started and left open drops the wires of each net that a swap touches, so it is
# started and ended before any swap: with no net changed, it routes nothing.
set kind $::env(ECO_SWAPS)
set list $::env(RESULTS_DIR)/5_4_eco_setup_swaps.txt
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement
global_route -start_incremental
global_route -end_incremental
set swaps 0
if {$kind eq "setup_apply"} {
  # the list of the setup session, which is empty when it found nothing to do
  set channel [open $list]
  set entries [read $channel]
  close $channel
  set block [ord::get_db_block]
  foreach {name master} $entries {
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} { error "eco: setup swap list names $name $master, not in the design" }
    if {![eco_same_outline [[$inst getMaster] getName] $twin]} { error "eco: $name would change outline as $master" }
    $inst swapMaster $twin
    incr swaps
  }
  eco_read_spef $::env(ECO_SPEF)
} elseif {[eco_misses "standing, $kind"]} {
  if {$kind eq "setup"} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [$inst getMaster]
    }
    for {set pass 1} {$pass <= 4 && [sta::worst_slack -max] < 0} {incr pass} {
      repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -skip_last_gasp -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
      eco_read_spef $::env(ECO_SPEF)
      eco_misses "routed swap pass $pass (chosen, wires not kept)"
    }
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] eq [$inst getMaster]} continue
      if {![eco_same_outline [[dict get $masters [$inst getName]] getName] [$inst getMaster]]} {
        error "eco: [$inst getName] changed outline in a routed swap pass"
      }
      lappend chosen [$inst getName] [[$inst getMaster] getName]
    }
    set channel [open $list w]
    puts $channel $chosen
    close $channel
    set line "eco routed swaps for setup: [expr {[llength $chosen] / 2}] chosen, applied in a session of their own"
    puts $line
    puts $::eco_log $line
    close $::eco_log
    exit
  } elseif {$kind eq "slew"} {
    if {[sta::max_slew_violation_count]} {
      set swaps [expr {[llength [eco_slew_swaps $::env(ECO_ROUTED_HOLD_MARGIN) $::env(ECO_SPEF)]] / 2}]
    }
  } elseif {[sta::worst_slack -min] < $::env(ECO_ROUTED_HOLD_MARGIN)} {
    set swaps [expr {[llength [eco_hold_swaps $::env(ECO_ROUTED_HOLD_MARGIN) 40.0 $::env(ECO_SPEF)]] / 2}]
  }
} elseif {$kind eq "setup"} {
  # nothing to choose: the apply session finds an empty list
  set channel [open $list w]
  close $channel
}
set line "eco routed swaps for $kind: $swaps"
puts $line
puts $::eco_log $line
eco_read_spef $::env(ECO_SPEF)
eco_misses "after routed $kind swaps"
if {$swaps} {
  set open [eco_unrouted_nets]
  if {$open} { error "eco: $open signal nets lost their wires in the routed $kind swaps" }
  foreach name {5_4_eco.odb 5_route.odb} {
    orfs_write_db $::env(RESULTS_DIR)/$name
  }
}
close $::eco_log
