# Wire that carries only scan shift data, against all signal wire of a level

# Targets
set limit_percent 4.0

source [file join [file dirname [info script]] scan_trace.tcl]
open_level
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Length of a net in um: its routed wire, or before routing the half perimeter of its pins
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc net_length {net} {
  if {$::routed} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::dbu}]
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lappend boxes [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[llength [$bterm getBPins]]} {
      lappend boxes [$bterm getBBox]
    }
  }
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / $::dbu}]
}

# Signal wire
set signal_length 0.0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set signal_length [expr {$signal_length + [net_length $net]}]
  incr signal_nets
}
if {$signal_length <= 0} {
  error "check_scan_wiring: $::env(STAGE_INPUT) has no signal wire, routed or placed"
}

# Scan wire
# A net of a chain counts when it feeds nothing but the chain, which leaves out the output of
# every flop that also drives logic. The lockup latches' own tie nets count too.
set count [chain_ports]
if {!$count} {
  error "check_scan_wiring: $::env(DESIGN_TOP) has no scan_in port"
}
set scan_nets {}
set shared_nets {}
set faults {}
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [trace_chain $chain] elements passed fault
  if {$fault ne ""} {
    lappend faults $fault
  }
  foreach item $passed {
    lassign $item net only_scan
    if {$only_scan} {
      lappend scan_nets $net
    } else {
      lappend shared_nets $net
    }
  }
  foreach element $elements {
    lassign $element kind name
    if {$kind ne "lockup"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [llength [$reset getITerms]] == 2} {
      lappend scan_nets $reset
    }
  }
}
if {[llength $faults]} {
  error "check_scan_wiring: chains could not be traced: [join $faults {; }]"
}

set scan_nets [lsort -unique $scan_nets]
set scan_length 0.0
set longest {}
foreach net $scan_nets {
  set length [net_length $net]
  set scan_length [expr {$scan_length + $length}]
  lappend longest [list $length [$net getName]]
}
set shared_nets [lsort -unique $shared_nets]
set shared_length 0.0
foreach net $shared_nets {
  set shared_length [expr {$shared_length + [net_length $net]}]
}

set method [expr {$routed ? "routed" : "estimated from placement (half perimeter)"}]
set percent [expr {100.0 * $scan_length / $signal_length}]
puts [format "signal wire: %.0f um on %d nets, %s" $signal_length $signal_nets $method]
puts [format "scan wire: %.0f um on %d nets of %d chains" $scan_length [llength $scan_nets] $count]
foreach item [lrange [lsort -real -decreasing -index 0 $longest] 0 4] {
  puts [format "  %8.0f um  %s" {*}$item]
}
puts [format "not counted: %d nets of the chains that also feed logic, %.0f um" [llength $shared_nets] $shared_length]
if {$percent < $limit_percent} {
  puts [format "PASS scan_wiring: %.2f%% of signal wire, limit %.0f%%" $percent $limit_percent]
  puts "check_scan_wiring: passed"
} else {
  puts [format "FAIL scan_wiring: %.2f%% of signal wire, limit %.0f%%" $percent $limit_percent]
  error "check_scan_wiring: failed"
}
