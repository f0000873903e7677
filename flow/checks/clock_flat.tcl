if {![info exists ::flat_loaded]} { source [file join [file dirname [info script]] flat_load.tcl] }
set corner $::flat_loaded
set reports $::env(FLAT_REPORTS)
file mkdir $reports
if {[info exists ::env(CLOCK_DAMAGE)] && $::env(CLOCK_DAMAGE) ne ""} {
  puts "clock_flat: applying [file tail $::env(CLOCK_DAMAGE)]"
  source $::env(CLOCK_DAMAGE)
}
set insertion_limit 590.0
set skew_limit 100.0

proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    puts "clock_flat: $script failed: $message"
    exit 2
  }
  return $text
}

# register and macro clock pins of both levels, clock gates aside
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} { dict set sinks [get_full_name $pin] $pin }
}
set macros 0
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
  foreach inst [get_cells -hierarchical -filter "ref_name == $memory"] {
    incr macros
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} { dict set sinks [get_full_name $pin] $pin }
    }
  }
}

# clock arrivals at the sinks of clk
set late {}
set early {}
set other 0
set unclocked {}
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" in $clocks} {
    lappend late [list [get_property $pin arrival_max_rise] $name]
    lappend early [list [get_property $pin arrival_min_rise] $name]
  } elseif {[llength $clocks]} {
    incr other
  } else {
    lappend unclocked $name
  }
}
if {![llength $late]} {
  puts "clock_flat: clk reaches none of [dict size $sinks] sinks"
  exit 2
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $late end] latest latest_pin
lassign [lindex $late 0] late_first late_first_pin
lassign [lindex $early 0] earliest earliest_pin
lassign [lindex $early end] early_last early_last_pin
set late_skew [expr {$latest - $late_first}]
set early_skew [expr {$early_last - $earliest}]
set file [open $reports/clock_arrivals_$corner.txt w]
foreach entry $late { puts $file [format "%.2f %s" {*}$entry] }
close $file

# OpenSTA's skew over timed launch and capture pins is printed and not judged, because it takes in the enable
# checks of the clock gates, whose clock pins sit ahead of their branches.
set pairwise {}
foreach check {setup hold} {
  set text [capture "report_clock_skew -$check -digits 2"]
  set clock ""
  set parts {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set parts {}
    } elseif {[regexp {^\s*(-?[0-9.]+) (source|target) latency (\S+) [\^v]$} $line -> value which pin]} {
      dict set parts $which $value
      dict set parts ${which}_pin $pin
    } elseif {[regexp {^\s*(-?[0-9.]+) (clock uncertainty|CRPR)$} $line -> value which]} {
      dict set parts $which $value
    } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew$" $line -> value]} {
      if {$clock eq "clk"} {
        foreach key {source target CRPR} {
          if {![dict exists $parts $key]} {
            puts "clock_flat: report_clock_skew -$check gives no $key for clk"
            exit 2
          }
        }
        set spread [expr {abs([dict get $parts source] + [dict get $parts target] + [dict get $parts CRPR])}]
        dict set pairwise $check [list $value $spread [dict get $parts source_pin] [dict get $parts target_pin]]
      }
    } elseif {[regexp {^(-+|No launch/capture paths found\.|\s*)$} $line]} {
    } else {
      puts "clock_flat: unparsed report_clock_skew line: $line"
      exit 2
    }
  }
  if {![dict exists $pairwise $check]} {
    puts "clock_flat: report_clock_skew -$check has no section for clk"
    exit 2
  }
}

set failures 0
proc verdict {name ok text} {
  puts [format "clock_flat %-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}
verdict sinks [expr {![llength $unclocked]}] \
  "[llength $late] clk sinks ($macros macros), $other on csr_clk, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 9] { puts "clock_flat sinks: $name has no clock" }
verdict insertion [expr {$latest <= $insertion_limit}] \
  [format "latest %.1f ps at %s, earliest %.1f ps at %s, limit %.0f (%s corner)" \
  $latest $latest_pin $earliest $earliest_pin $insertion_limit $corner]
verdict skew [expr {max($late_skew, $early_skew) <= $skew_limit}] \
  [format "max minus min %.1f ps late (%s to %s), %.1f ps early, limit %.0f" \
  $late_skew $late_first_pin $latest_pin $early_skew $skew_limit]
foreach check {setup hold} {
  lassign [dict get $pairwise $check] reported spread source target
  puts [format "clock_flat note: report_clock_skew -%s gives %.1f ps from %s to %s, %.2f with uncertainty and CRPR" \
    $check $spread $source $target $reported]
}

verdict parasitics $::flat_parasitics [expr {$::flat_parasitics ? "read" : "none read, so the figures above are no sign-off result"}]

if {$failures} {
  puts "clock_flat: FAIL"
  exit 1
}
puts "clock_flat: PASS"
