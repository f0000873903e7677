proc boundary_fail {message} {
  puts "flat: $message"
  exit 2
}

# header, name map and ports of one SPEF file, the whole text kept for the nets
proc boundary_read {path} {
  if {![file readable $path]} { boundary_fail "missing $path" }
  set file [open $path]
  fconfigure $file -translation lf
  set text [read $file]
  close $file

  set map_start [string first "\n*NAME_MAP\n" $text]
  set ports_start [string first "\n*PORTS\n" $text]
  set nets_start [string first "\n*D_NET " $text]
  if {$map_start < 0 || $ports_start < $map_start || $nets_start < $ports_start} {
    boundary_fail "$path has no *NAME_MAP, *PORTS and *D_NET sections in that order"
  }

  set header {}
  foreach line [split [string range $text 0 $map_start] \n] {
    if {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|DESIGN_FLOW) (.*)$} $line -> key value]} {
      dict set header $key $value
    }
  }

  set names {}
  foreach line [split [string trim [string range $text $map_start+11 $ports_start]] \n] {
    if {![regexp {^(\*\d+) (\S+)$} $line -> index name]} { boundary_fail "unparsed name map line in $path: $line" }
    dict set names $index $name
  }

  set ports {}
  foreach line [split [string trim [string range $text $ports_start+8 $nets_start]] \n] {
    if {![regexp {^(\S+) [IOB]( .*)?$} $line -> port]} { boundary_fail "unparsed port line in $path: $line" }
    lappend ports [boundary_name $names $port]
  }
  return [dict create path $path text $text header $header names $names ports $ports]
}

proc boundary_name {names token} {
  if {[regexp {^(\*\d+)(.*)$} $token -> index rest]} {
    if {![dict exists $names $index]} { boundary_fail "$index is not in the name map" }
    return [dict get $names $index]$rest
  }
  return $token
}

# The D_NET block that holds the given text offset, parsed with every name resolved. Coupling capacitors go to
# ground on this net's own node at full value, as read_spef does by default, because the other net's node is not
# part of the stitched net.
proc boundary_net {spef offset} {
  set text [dict get $spef text]
  set names [dict get $spef names]
  set start [string last "\n*D_NET " $text $offset]
  set end [string first "\n*END" $text $offset]
  if {$start < 0 || $end < 0} { boundary_fail "no D_NET around offset $offset in [dict get $spef path]" }

  set net [dict create start $start pins {} conn {} ground {} res {}]
  set section ""
  foreach line [split [string range $text $start+1 $end-1] \n] {
    set line [string trimright $line]
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      dict set net name [boundary_name $names $name]
      dict set net total $total
    } elseif {$line in {*CONN *CAP *RES}} {
      set section $line
    } elseif {$section eq "*CONN" && [regexp {^\*([PI]) (\S+) (.*)$} $line -> kind pin rest]} {
      dict lappend net conn [list $kind [boundary_name $names $pin] $rest]
      dict lappend net pins [boundary_name $names $pin]
    } elseif {$section eq "*CAP" && [regexp {^\d+ (\S+) (\S+)$} $line -> node cap] && [string is double $cap]} {
      dict lappend net ground [boundary_name $names $node] $cap
    } elseif {$section eq "*CAP" && [regexp {^\d+ (\S+) (\S+) (\S+)$} $line -> first second cap]
              && [string is double $cap]} {
      set own 0
      foreach node [list [boundary_name $names $first] [boundary_name $names $second]] {
        if {$node in [dict get $net pins] || [string first "[dict get $net name]:" $node] == 0} {
          dict lappend net ground $node $cap
          incr own
        }
      }
      if {!$own} { boundary_fail "coupling capacitor on no node of [dict get $net name]: $line" }
    } elseif {$section eq "*RES" && [regexp {^\d+ (\S+) (\S+) (\S+)$} $line -> first second value]
              && [string is double $value]} {
      dict lappend net res [list [boundary_name $names $first] [boundary_name $names $second] $value]
    } elseif {$line ne ""} {
      boundary_fail "unparsed line in [dict get $spef path]: $line"
    }
  }
  return $net
}

# Partition nodes are renamed under the instance with the top's divider, the port node becoming the partition pin.
# Sign-off writes each level's SPEF with a divider of its own choice (| at the top, / in the partition).
proc boundary_node {instance node} {
  if {[string first : $node] < 0} { return $instance:$node }
  return $instance$::boundary_divider[string map [list $::boundary_inner_divider $::boundary_divider] $node]
}

set top_spef [boundary_read $::env(FLAT_TOP_SPEF)]
set partition_spef [boundary_read $::env(FLAT_PARTITION_SPEF)]
foreach key {DIVIDER DELIMITER BUS_DELIMITER T_UNIT C_UNIT R_UNIT DESIGN_FLOW} {
  foreach spef [list $top_spef $partition_spef] {
    if {![dict exists $spef header $key]} { boundary_fail "[dict get $spef path] has no *$key" }
  }
  if {$key ne "DIVIDER" && [dict get $top_spef header $key] ne [dict get $partition_spef header $key]} {
    boundary_fail "the two SPEF files differ in *$key"
  }
}
if {[dict get $top_spef header DELIMITER] ne ":"} {
  boundary_fail "stitching expects the delimiter :"
}
set ::boundary_divider [dict get $top_spef header DIVIDER]
set ::boundary_inner_divider [dict get $partition_spef header DIVIDER]
foreach divider [list $::boundary_divider $::boundary_inner_divider] {
  if {$divider ni {/ |}} { boundary_fail "unexpected divider $divider" }
}

# partition side, one net for each port
set inner {}
set text [dict get $partition_spef text]
set position 0
while {[set position [string first "\n*P " $text $position]] >= 0} {
  set net [boundary_net $partition_spef $position]
  foreach {kind pin rest} [join [dict get $net conn]] {
    if {$kind ne "P"} continue
    if {[dict exists $inner $pin]} { boundary_fail "partition port $pin is on two nets" }
    dict set inner $pin $net
  }
  set position [expr {[string first "\n*END" $text $position] + 1}]
}
foreach port [dict get $partition_spef ports] {
  if {![dict exists $inner $port]} { boundary_fail "partition port $port has no net in [dict get $partition_spef path]" }
}

# top side, every net that reaches a partition pin
set outer {}
set text [dict get $top_spef text]
foreach instance $partitions {
  set index [dict filter [dict get $top_spef names] value $instance]
  if {[dict size $index] != 1} { boundary_fail "$instance is not in the top's name map once" }
  set needle "\n*I [dict keys $index]:"
  set position 0
  while {[set position [string first $needle $text $position]] >= 0} {
    set net [boundary_net $top_spef $position]
    dict set outer [dict get $net start] $net
    incr position
  }
}

# stitched nets, written after the top's own header
file mkdir $::env(FLAT_REPORTS)
set boundary_spef [file join $::env(FLAT_REPORTS) flat_boundary_[file rootname [file tail $::env(FLAT_TOP_SPEF)]].spef]
set file [open $boundary_spef.[pid] w]
puts $file [string range [dict get $top_spef text] 0 [string first "\n*NAME_MAP\n" [dict get $top_spef text]]]
set stitched {}
dict for {start net} $outer {
  set total [dict get $net total]
  set conn {}
  set ground {}
  set res [dict get $net res]
  foreach entry [dict get $net conn] {
    lassign $entry kind pin rest
    if {[regexp {^([^:]+):(.+)$} $pin -> instance port] && $instance in $partitions} {
      if {[dict exists $stitched $instance/$port]} { boundary_fail "$instance/$port is on two top nets" }
      if {![dict exists $inner $port]} { boundary_fail "[dict get $net name] reaches $instance:$port, which is no partition port" }
      dict set stitched $instance/$port [dict get $net name]
      set part [dict get $inner $port]
      set total [expr {$total + [dict get $part total]}]
      foreach entry [dict get $part conn] {
        lassign $entry kind pin rest
        if {$kind eq "I"} { lappend conn "*I [boundary_node $instance $pin] $rest" }
      }
      foreach {node cap} [dict get $part ground] { lappend ground [boundary_node $instance $node] $cap }
      foreach entry [dict get $part res] {
        lassign $entry first second value
        lappend res [list [boundary_node $instance $first] [boundary_node $instance $second] $value]
      }
    } else {
      lappend conn "*$kind $pin $rest"
    }
  }

  # the port node and the partition pin are one node, so their capacitors add up
  set caps {}
  foreach {node cap} [concat [dict get $net ground] $ground] {
    if {[dict exists $caps $node]} { set cap [expr {[dict get $caps $node] + $cap}] }
    dict set caps $node $cap
  }
  puts $file "*D_NET [dict get $net name] $total\n*CONN\n[join $conn \n]\n*CAP"
  set count 0
  dict for {node cap} $caps { puts $file "[incr count] $node $cap" }
  puts $file *RES
  set count 0
  foreach entry $res { puts $file "[incr count] [join $entry]" }
  puts $file "*END\n"
}
close $file
file rename -force $boundary_spef.[pid] $boundary_spef

# every port of every instance is stitched unless nothing at the top reaches it
set unconnected {}
foreach instance $partitions {
  foreach port [dict get $partition_spef ports] {
    if {![dict exists $stitched $instance/$port]} { lappend unconnected $instance/$port }
  }
}
unset top_spef partition_spef inner outer text
