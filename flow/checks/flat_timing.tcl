if {![info exists ::flat_loaded]} { source [file join [file dirname [info script]] flat_load.tcl] }
set corner $::flat_loaded
set reports $::env(FLAT_REPORTS)
file mkdir $reports
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) ne ""} {
  puts "flat_timing: applying [file tail $::env(FLAT_DAMAGE)]"
  source $::env(FLAT_DAMAGE)
}

# setup is judged at the slow corner and hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 20 -format end > $reports/flat_${check}_$corner.rpt
report_checks -path_delay $side -group_path_count 10 -fields {fanout capacitance slew} >> $reports/flat_${check}_$corner.rpt

# unconstrained endpoints and unclocked registers, read back from check_setup
sta::redirect_string_begin
set code [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} message]
set text [sta::redirect_string_end]
if {$code} {
  puts "flat_timing: check_setup failed: $message"
  exit 2
}
set found [dict create]
set listed [dict create]
set category ""
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+?)\.$} $line -> count name]} {
    set category [string map {"endpoints" "endpoint" "pins" "pin" "clocks" "clock" "loops" "loop"} $name]
    dict set found $category $count
    dict set listed $category {}
  } elseif {$category ne "" && [regexp {^  (\S.*)$} $line -> pin]} {
    dict lappend listed $category $pin
  } elseif {$line ne ""} {
    puts "flat_timing: unparsed check_setup line: $line"
    exit 2
  }
}
if {[dict exists $found "unconstrained endpoint"]
    && [llength [dict get $listed "unconstrained endpoint"]] != [dict get $found "unconstrained endpoint"]} {
  puts "flat_timing: check_setup counts [dict get $found "unconstrained endpoint"] unconstrained endpoints and lists [llength [dict get $listed "unconstrained endpoint"]]"
  exit 2
}

# OpenSTA also lists endpoints that only a path delay exception times, such as the reset synchronizers behind
# csr_rst_n. An endpoint counts as unconstrained when no path of either kind ends there.
set unconstrained {}
set bounded 0
if {[dict exists $listed "unconstrained endpoint"]} {
  foreach name [dict get $listed "unconstrained endpoint"] {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} {
      puts "flat_timing: check_setup names $name, which is no pin or port"
      exit 2
    }
    if {[llength [find_timing_paths -to $object -path_delay min_max]]} {
      incr bounded
    } else {
      lappend unconstrained $name
    }
  }
}
set file [open $reports/flat_check_setup_$corner.rpt w]
puts $file $text
close $file

set failures 0
proc verdict {name ok text} {
  puts [format "flat_timing %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}
verdict $check [expr {$worst >= 0.0}] \
  [format "worst %.1f ps, total %.1f ps, %d failing endpoints (%s corner)" $worst $total $failing $corner]
verdict unconstrained [expr {![llength $unconstrained]}] \
  "[llength $unconstrained] unconstrained endpoints, $bounded more timed by path delay exceptions alone"
foreach name [lrange $unconstrained 0 9] { puts "flat_timing unconstrained: $name" }
dict for {category count} $found {
  if {$category ne "unconstrained endpoint"} { puts "flat_timing note: $count $category" }
}
verdict parasitics $::flat_parasitics [expr {$::flat_parasitics ? "read" : "none read, so the figures above are no sign-off result"}]

if {$failures} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
