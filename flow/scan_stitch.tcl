# Scan stitch by placement: balanced chains from scan_in[k] to scan_out[k]

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

proc signal_outputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

# A buffer or inverter: one input, one output, no clock
proc repeater {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"
    && [llength [signal_inputs $inst]] == 1 && [llength [signal_outputs $inst]] == 1}]
}

# Output pin that drives a net, behind any buffers and inverters
proc source_pin {net} {
  while {$net ne "NULL"} {
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin $iterm
      }
    }
    if {$pin eq "" || ![repeater [$pin getInst]]} {
      return $pin
    }
    set net [[lindex [signal_inputs [$pin getInst]] 0] getNet]
  }
  return ""
}

# Input pins that a net reaches, through any buffers and inverters
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[repeater [$iterm getInst]]} {
      lappend pins {*}[sink_pins [[lindex [signal_outputs [$iterm getInst]] 0] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Port that a clock net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} break
    set cell [$pin getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $cell]] == 1} {
      set net [[lindex [signal_inputs $cell] 0] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# The RTL ties scan_out low; that tie and its buffer go once the chain drives the port.
proc remove_if_unread {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    remove_net_if_unread $net
  }
}

proc remove_net_if_unread {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
      }
    }
    remove_if_unread $driver
  }
  odb::dbNet_destroy $net
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  if {[$scan_in getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  lappend flops $inst
}

# Clock domains
# A flop belongs to the port that its clock comes from. Gated clocks stay with their source,
# since scan_en opens every clock gate in shift.
array set domain {}
array set domain_size {}
foreach flop $flops {
  set domain($flop) [clock_root [[$flop findITerm CLK] getNet]]
  incr domain_size($domain($flop))
}

# Units
# A flop whose output feeds only the data pin of another flop of its clock (a synchronizer's
# first stage, for one) is stitched right before that flop, so that its output still reaches
# one flop alone.
array set next {}
array set has_previous {}
foreach flop $flops {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set load [lindex $loads 0]
  set other [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [$other findITerm SCD] eq "NULL" || $other eq $flop
      || $domain($other) ne $domain($flop)} continue
  if {[info exists has_previous($other)]} continue
  set next($flop) $other
  set has_previous($other) 1
}

# Long shift registers are cut into units of at most four flops, which keeps every
# synchronizer whole and the chains balanced.
set units {}
array set taken {}
foreach flop $flops {
  if {[info exists has_previous($flop)] || [info exists taken($flop)]} continue
  set unit {}
  set member $flop
  while {$member ne "" && ![info exists taken($member)]} {
    lappend unit $member
    set taken($member) 1
    if {[llength $unit] == 4} {
      lappend units $unit
      set unit {}
    }
    set member [expr {[info exists next($member)] ? $next($member) : ""}]
  }
  if {[llength $unit]} {
    lappend units $unit
  }
}
foreach flop $flops {
  if {![info exists taken($flop)]} {
    lappend units [list $flop]
    set taken($flop) 1
  }
}

# A synchronizer's first stage takes its data from another clock or from no flop, and its
# output feeds the next stage's data pin alone. No chain may leave a clock on such a flop.
proc first_stage {flop} {
  if {![info exists ::next($flop)]} {
    return 0
  }
  set source [source_pin [[$flop findITerm D] getNet]]
  if {$source eq ""} {
    return 1
  }
  set cell [$source getInst]
  return [expr {![info exists ::domain($cell)] || $::domain($cell) ne $::domain($flop)}]
}

# Partitions
# Where the netlist takes scan_in[k] into a partition's scan_in pin and scan_out[k] out of its
# scan_out pin, chain k ends in that partition's chain. Its length comes from the partition's
# own chain file.
proc partition_chains {master} {
  if {![info exists ::env(PARTITION_SCAN_CHAINS)] || $::env(PARTITION_SCAN_CHAINS) eq ""} {
    error "scan_stitch: chains pass through $master, and PARTITION_SCAN_CHAINS names no chain file"
  }
  set stream [open $::env(PARTITION_SCAN_CHAINS)]
  set lengths {}
  set design ""
  foreach line [split [read $stream] "\n"] {
    switch -- [lindex $line 0] {
      design {set design [lindex $line 1]}
      chain {dict set lengths [lindex $line 1] [lindex $line 4]}
    }
  }
  close $stream
  if {$design ne $master} {
    error "scan_stitch: $::env(PARTITION_SCAN_CHAINS) holds the chains of '$design', not of $master"
  }
  return $lengths
}

set partition_entry [lrepeat $scan_chains ""]
set partition_length [lrepeat $scan_chains 0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set entries [lmap pin [sink_pins [port_net "scan_in\[$chain\]"]] {
    if {![[[$pin getInst] getMaster] isBlock]} continue
    set pin
  }]
  if {![llength $entries]} continue
  set entry [lindex $entries 0]
  set inst [$entry getInst]
  if {[llength $entries] > 1 || ![regexp {^scan_in\[([0-9]+)\]$} [[$entry getMTerm] getName] -> index]} {
    error "scan_stitch: scan_in\[$chain\] does not lead to one partition chain"
  }
  set exit [source_pin [port_net "scan_out\[$chain\]"]]
  if {$exit eq "" || [$exit getInst] ne $inst || [[$exit getMTerm] getName] ne "scan_out\[$index\]"} {
    error "scan_stitch: scan_out\[$chain\] does not come from [$inst getName]/scan_out\[$index\]"
  }
  set master [[$inst getMaster] getName]
  if {![info exists partition_lengths($master)]} {
    set partition_lengths($master) [partition_chains $master]
  }
  if {![dict exists $partition_lengths($master) $index]} {
    error "scan_stitch: the chain file of $master has no chain $index"
  }
  lset partition_entry $chain $entry
  lset partition_length $chain [dict get $partition_lengths($master) $index]
}

# Chains
# Units are put in order from west to east and cut into scan_chains groups, so that every
# chain, its partition's chain included, holds the same number of flops. The units of a smaller
# clock domain go in as one block at their median, so that few chains change clock. Each group
# is then ordered by a nearest-neighbour walk from its scan_in pin, which takes every unit of
# a clock before it moves on to the next.
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get domain_size]] 0]
set placed_units {}
foreach unit $units {
  dict lappend placed_units $domain([lindex $unit 0]) [list [lindex [centre [lindex $unit 0]] 0] $unit]
}
set ranked [lsort -integer -index 0 [dict get $placed_units $main_domain]]
foreach clock [lsort [dict keys $placed_units]] {
  if {$clock eq $main_domain} continue
  set members [lsort -integer -index 0 [dict get $placed_units $clock]]
  set median [lindex $members [expr {[llength $members] / 2}] 0]
  set position [llength $ranked]
  for {set index 0} {$index < [llength $ranked]} {incr index} {
    if {[lindex $ranked $index 0] >= $median} {
      set position $index
      break
    }
  }
  set ranked [linsert $ranked $position {*}$members]
}

set total [expr {[llength $flops] + [tcl::mathop::+ 0 {*}$partition_length]}]
set share [expr {double($total) / $scan_chains}]
set groups [lrepeat $scan_chains {}]
set current 0
set counted [lindex $partition_length 0]
foreach item $ranked {
  set unit [lindex $item 1]
  set chain [expr {min($scan_chains - 1, int(($counted + [llength $unit] / 2.0) / $share))}]
  while {$chain > $current} {
    incr current
    incr counted [lindex $partition_length $current]
    set chain [expr {min($scan_chains - 1, int(($counted + [llength $unit] / 2.0) / $share))}]
  }
  lset groups $chain [concat [lindex $groups $chain] [list $unit]]
  incr counted [llength $unit]
}

# Nearest-neighbour walk over the units from point x y, which takes every unit of a clock before
# it moves on to the next. It returns the clock and units of each segment.
proc walk {left x y} {
  set segments {}
  while {[llength $left]} {
    set clock ""
    set order {}
    while {1} {
      set best -1
      set best_distance inf
      set index 0
      foreach unit $left {
        if {$clock eq "" || $::domain([lindex $unit 0]) eq $clock} {
          lassign [centre [lindex $unit 0]] ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      if {$best < 0} break
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      set clock $::domain([lindex $unit 0])
      lappend order $unit
      lassign [centre [lindex $unit end]] x y
    }
    lappend segments $clock $order
  }
  return $segments
}

# Two-opt
# The walk leaves crossings and long jumps back at its end. A path between its fixed first and
# last point is improved by reversing runs of units while that shortens it, trying only the moves
# that join a unit to one of its nearest neighbours. A unit is entered at its first flop and left
# at its last, also in a reversed run. Each place is a list {x y exits}: the point where the
# chain enters it and the points that its output net already reaches. The wire from a to b is
# taken as the distance from the nearest exit of a to the entry of b, since the scan input of b
# can branch off the output net of a there. It returns the new order of the inner places, as
# indices into the list.
proc step {a b} {
  upvar 1 place place
  lassign $place($b) bx by
  set best inf
  foreach {x y} [lindex $place($a) 2] {
    set best [expr {min($best, abs($x - $bx) + abs($y - $by))}]
  }
  return $best
}

proc untangle {places {neighbours 10} {passes 50}} {
  set count [llength $places]
  set inner [expr {$count - 2}]
  set index 0
  foreach item $places {
    set place($index) $item
    incr index
  }
  if {$inner < 3} {
    return [lrange [lsearch -all $places *] 1 end-1]
  }

  # Nearest units after and before each place, the ends included, so that a run can also be
  # reversed onto either end of the path
  for {set item 0} {$item < $count} {incr item} {
    set after {}
    set before {}
    for {set other 1} {$other <= $inner} {incr other} {
      if {$other == $item} continue
      lappend after [list $other [step $item $other]]
      lappend before [list $other [step $other $item]]
    }
    set next_near($item) [lmap pair [lrange [lsort -integer -index 1 $after] 0 $neighbours-1] {lindex $pair 0}]
    set previous_near($item) [lmap pair [lrange [lsort -integer -index 1 $before] 0 $neighbours-1] {lindex $pair 0}]
  }

  set tour {}
  for {set item 0} {$item < $count} {incr item} {
    lappend tour $item
    set at($item) $item
  }
  set stale 1
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    for {set first 0} {$first <= $inner} {incr first} {
      # Running sums of the path forward and of every step taken backward
      if {$stale} {
        set forward {0}
        set backward {0}
        set total_forward 0
        set total_backward 0
        foreach a [lrange $tour 0 end-1] b [lrange $tour 1 end] {
          lappend forward [incr total_forward [step $a $b]]
          lappend backward [incr total_backward [step $b $a]]
        }
        set stale 0
      }
      set u [lindex $tour $first]
      set v [lindex $tour $first+1]
      set moves {}
      foreach other $next_near($u) {
        if {$at($other) > $first + 1} {
          lappend moves [expr {$first + 1}] $at($other)
        }
      }
      foreach other $previous_near($v) {
        if {$at($other) < $first && $at($other) >= 1} {
          lappend moves $at($other) $first
        }
      }
      foreach {low high} $moves {
        set before [lindex $tour $low-1]
        set start [lindex $tour $low]
        set end [lindex $tour $high]
        set after [lindex $tour $high+1]
        set change [expr {[step $before $end] + [step $start $after] - [step $before $start] - [step $end $after]
          + [lindex $backward $high] - [lindex $backward $low] - [lindex $forward $high] + [lindex $forward $low]}]
        if {$change < 0} {
          set run [lreverse [lrange $tour $low $high]]
          set tour [lreplace $tour $low $high {*}$run]
          foreach item $run {
            set at($item) $low
            incr low
          }
          set improved 1
          set stale 1
          break
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $tour 1 end-1]
}

# Or-opt
# Two-opt cannot move a short run to another place without reversing all between. Runs of one to
# three units are taken out and put back, forward or reversed, between a near neighbour and the
# place next to it, while that shortens the path. Steps are kept once worked out, since the same
# pairs come up again and again.
proc link {a b} {
  upvar 1 place place cost cost
  if {![info exists cost($a,$b)]} {
    set cost($a,$b) [step $a $b]
  }
  return $cost($a,$b)
}

proc relocate {places {neighbours 24} {passes 400}} {
  set count [llength $places]
  set inner [expr {$count - 2}]
  set index 0
  foreach item $places {
    set place($index) $item
    incr index
  }
  if {$inner < 3} {
    return [lrange [lsearch -all $places *] 1 end-1]
  }
  for {set item 0} {$item < $count} {incr item} {
    set after {}
    set before {}
    for {set other 0} {$other < $count} {incr other} {
      if {$other == $item} continue
      if {$other != 0} {
        lappend after [list $other [link $item $other]]
      }
      if {$other != $count - 1} {
        lappend before [list $other [link $other $item]]
      }
    }
    set next_near($item) [lmap pair [lrange [lsort -integer -index 1 $after] 0 $neighbours-1] {lindex $pair 0}]
    set previous_near($item) [lmap pair [lrange [lsort -integer -index 1 $before] 0 $neighbours-1] {lindex $pair 0}]
  }

  set tour {}
  for {set item 0} {$item < $count} {incr item} {
    lappend tour $item
    set at($item) $item
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    for {set first 1} {$first <= $inner} {incr first} {
      for {set length 1} {$length <= 3} {incr length} {
        set last [expr {$first + $length - 1}]
        if {$last > $inner} break
        set run [lrange $tour $first $last]
        set start [lindex $run 0]
        set end [lindex $run end]
        set before [lindex $tour $first-1]
        set after [lindex $tour $last+1]
        set forward 0
        set backward 0
        foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
          incr forward [link $a $b]
          incr backward [link $b $a]
        }
        set removed [expr {[link $before $start] + $forward + [link $end $after] - [link $before $after]}]

        # Candidate gaps, each {a b reversed}
        set gaps {}
        foreach other $previous_near($start) {
          if {$at($other) < $count - 1} {
            lappend gaps $other [lindex $tour $at($other)+1] 0
          }
        }
        foreach other $next_near($end) {
          if {$at($other) > 0} {
            lappend gaps [lindex $tour $at($other)-1] $other 0
          }
        }
        foreach other $previous_near($end) {
          if {$at($other) < $count - 1} {
            lappend gaps $other [lindex $tour $at($other)+1] 1
          }
        }
        foreach other $next_near($start) {
          if {$at($other) > 0} {
            lappend gaps [lindex $tour $at($other)-1] $other 1
          }
        }
        set best 0
        set choice {}
        foreach {a b reversed} $gaps {
          if {$at($a) >= $first - 1 && $at($a) <= $last} continue
          if {$reversed} {
            set added [expr {[link $a $end] + $backward + [link $start $b] - [link $a $b]}]
          } else {
            set added [expr {[link $a $start] + $forward + [link $end $b] - [link $a $b]}]
          }
          if {$added - $removed < $best} {
            set best [expr {$added - $removed}]
            set choice [list $a $reversed]
          }
        }
        if {![llength $choice]} continue

        lassign $choice a reversed
        set tour [lreplace $tour $first $last]
        set position [expr {[lsearch -exact -integer $tour $a] + 1}]
        set tour [linsert $tour $position {*}[expr {$reversed ? [lreverse $run] : $run}]]
        set index 0
        foreach item $tour {
          set at($item) $index
          incr index
        }
        set improved 1
        break
      }
    }
    if {!$improved} break
  }
  return [lrange $tour 1 end-1]
}

# Path length in microns over places in order
proc path_length {places} {
  set count [llength $places]
  set index 0
  foreach item $places {
    set place($index) $item
    incr index
  }
  set total 0
  for {set item 1} {$item < $count} {incr item} {
    incr total [step [expr {$item - 1}] $item]
  }
  return [expr {double($total) / [$::block getDbUnitsPerMicron]}]
}

# Cheapest insertion
# The places go into the path one at a time, in the order given, each where it adds the least
# wire. It returns the order of the inner places, as indices into the list.
proc insert_all {places} {
  set count [llength $places]
  set index 0
  foreach item $places {
    set place($index) $item
    incr index
  }
  set path [list 0 [expr {$count - 1}]]
  for {set item 1} {$item < $count - 1} {incr item} {
    set best inf
    set position 0
    set slot 1
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set added [expr {[step $a $item] + [step $item $b] - [step $a $b]}]
      if {$added < $best} {
        set best $added
        set position $slot
      }
      incr slot
    }
    set path [linsert $path $position $item]
  }
  return [lrange $path 1 end-1]
}

# Place of a unit: its first flop, and the pins that the output of its last flop reaches
proc unit_place {unit} {
  set last [lindex $unit end]
  set exits [centre $last]
  set net [[$last findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [lrange [$net getITerms] 0 31] {
      if {[$iterm getInst] eq $last} continue
      lappend exits {*}[pin_centre $iterm]
    }
  }
  return [list {*}[centre [lindex $unit 0]] $exits]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of a chain's segments, each a clock and its units. Every segment is ordered by
# cheapest insertion in the order of the walk, then untangled, then short runs are relocated
# (Or-opt) and it is untangled again, between the point where the chain arrives and the first
# unit of the next segment. The last segment ends at the partition's
# scan_in pin where the chain goes on there, or else at the scan_out port, so that the chain
# comes back to its pins instead of ending wherever the walk ran out.
proc order_chain {chain segments entry} {
  lassign [pin_centre [$::block findBTerm "scan_in\[$chain\]"]] x y
  set end [pin_centre [expr {$entry ne "" ? $entry : [$::block findBTerm "scan_out\[$chain\]"]}]]
  set ordered {}
  set index 0
  set ::estimate($chain) 0.0
  foreach {clock units} $segments {
    set next [expr {$index + 1 < [llength $segments] / 2
      ? [unit_place [lindex $segments [expr {2 * $index + 3}] 0]] : [list {*}$end $end]}]
    set places [list [list $x $y [list $x $y]]]
    foreach unit $units {
      lappend places [unit_place $unit]
    }
    lappend places $next
    set inserted [insert_all $places]
    set units [lmap position $inserted {lindex $units $position-1}]
    set places [concat [lrange $places 0 0] [lmap position $inserted {lindex $places $position}] [list $next]]
    set untangled [untangle $places]
    set units [lmap position $untangled {lindex $units $position-1}]
    set places [concat [lrange $places 0 0] [lmap position $untangled {lindex $places $position}] [list $next]]
    set length [path_length $places]
    for {set round 0} {$round < 6} {incr round} {
      set moved [relocate $places]
      set units [lmap position $moved {lindex $units $position-1}]
      set places [concat [lrange $places 0 0] [lmap position $moved {lindex $places $position}] [list $next]]
      set untangled [untangle $places]
      set units [lmap position $untangled {lindex $units $position-1}]
      set places [concat [lrange $places 0 0] [lmap position $untangled {lindex $places $position}] [list $next]]
      set shorter [path_length $places]
      if {$shorter > $length - 1.0} break
      set length $shorter
    }
    set ::estimate($chain) [expr {$::estimate($chain) + [path_length $places]}]
    lappend ordered $clock $units
    lassign [centre [lindex $units end end]] x y
    incr index
  }
  return $ordered
}

set summary {}
set details {}
set lengths {}
set clocks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [port_net "scan_in\[$chain\]"]
  set tail [port_net "scan_out\[$chain\]"]
  lassign [pin_centre [$block findBTerm "scan_in\[$chain\]"]] x y
  set entry [lindex $partition_entry $chain]
  set segments [order_chain $chain [walk [lindex $groups $chain] $x $y] $entry]
  puts [format "scan_stitch: chain %d estimated %.0f um" $chain $estimate($chain)]

  # Wiring
  # Every segment ends in a lockup latch that is open while its own clock is low, so the next
  # clock tree sees the last bit half a period late and shift hold holds across the trees.
  set source $head
  set length 0
  set index 0
  foreach {clock units} $segments {
    set order [concat {*}$units]
    lappend details "segment $chain $clock [llength $order]"
    foreach flop $order {
      [$flop findITerm SCD] connect $source
      set source [output_net $flop]
      lappend details "flop $chain [$flop getName]"
    }
    incr length [llength $order]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set last [lindex $order end]
    if {[first_stage $last]} {
      checks::fault "chain $chain leaves $clock on [$last getName], the first stage of a synchronizer"
    }

    set final [expr {$index == [llength $segments] / 2 - 1}]
    set suffix [expr {$final ? $chain : "${chain}_$index"}]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$suffix"]
    set tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] "scan_lockup_tie_$suffix"]
    set tie_net [odb::dbNet_create $block "scan_lockup_tie_$suffix"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $source
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    if {!$final} {
      set source [output_net $latch]
    } elseif {$entry eq ""} {
      foreach iterm [$tail getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          remove_if_unread [$iterm getInst]
        }
      }
      [$latch findITerm Q] connect $tail
    } else {
      set feed [$entry getNet]
      $entry disconnect
      remove_net_if_unread $feed
      $entry connect [output_net $latch]
    }
    lassign [$last getLocation] lx ly
    foreach cell [list $latch $tie] {
      $cell setLocation $lx $ly
      $cell setPlacementStatus PLACED
    }
    lappend details "lockup $chain scan_lockup_$suffix $clock"
    incr index
  }

  if {$entry ne ""} {
    set inst [$entry getInst]
    regsub {^scan_in} [[$entry getMTerm] getName] scan_out exit
    lappend details "partition $chain [$inst getName] [[$entry getMTerm] getName] $exit [lindex $partition_length $chain]"
    incr length [lindex $partition_length $chain]
  }
  lappend summary "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  lappend lengths $length
}

# Chains that run into partitions span the hub from the scan pins in the channel to the
# partition pins, so their long wires are buffered at once.
if {[llength [lsearch -all -not -exact $partition_entry ""]]} {
  estimate_parasitics -placement
  repair_design
}
global_connect

# Chain file, with the rules of the test modes in its header
set rules {}
set held_clocks {}
if {[$block findBTerm scan_mode] ne "NULL"} {
  lappend rules "scan_mode is held at 1 on its port."
} else {
  foreach entry $partition_entry {
    if {$entry eq ""} continue
    set pin [source_pin [[[$entry getInst] findITerm scan_mode] getNet]]
    if {$pin eq "" || [[$pin getInst] findITerm CLK] eq "NULL"} continue
    set register [[$pin getInst] getName]
    set held_clock [clock_root [[[$pin getInst] findITerm CLK] getNet]]
  }
  if {![info exists register]} {
    error "scan_stitch: no register drives the partitions' scan_mode"
  }
  lappend rules "scan_mode is 1 throughout, loaded into $register through the TAP's SCAN_CFG instruction."
  lappend held_clocks $held_clock
}
lappend rules "scan_en is 1 in shift and 0 in capture."
set clocks [lsort $clocks]
if {[llength $clocks] > 1} {
  lappend rules "Shift pulses [join $clocks { and }] together."
  lappend rules "Each capture pulse clocks [join $clocks { or }], never both, because the paths between them are not timed."
} else {
  lappend rules "Shift and capture pulse $clocks."
}
foreach clock $held_clocks {
  lappend rules "$clock is not pulsed: its registers hold the scan configuration and are on no chain."
}

set chain_file [open [file join $::env(REPORT_DIR) scan_chains.txt] w]
puts $chain_file "# Scan chains of $::env(DESIGN_TOP), in shift order from scan_in to scan_out"
puts $chain_file "#"
puts $chain_file "# Test mode"
foreach rule $rules {
  puts $chain_file "# - $rule"
}
puts $chain_file "#"
puts $chain_file "# One record a line, the second field being the chain:"
puts $chain_file "#   chain K IN OUT FLOPS           ports of chain K and its length in flops"
puts $chain_file "#   segment K CLOCK FLOPS          flops on one clock, in the flop records that follow"
puts $chain_file "#   flop K NAME                    scan flop, fed by the element before it"
puts $chain_file "#   lockup K NAME CLOCK            lockup latch, open while CLOCK is low"
puts $chain_file "#   partition K INST IN OUT FLOPS  a partition's chain, listed in its own chain file"
puts $chain_file "design $::env(DESIGN_TOP)"
puts $chain_file [join $summary "\n"]
puts $chain_file [join $details "\n"]
close $chain_file

# Balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: [llength $flops] flops in chains of $lengths"
if {$longest > 1.05 * $shortest} {
  checks::fault "chains unbalanced: $lengths"
}

checks::endpoints [file join $::env(REPORT_DIR) scan_stitch.unconstrained]
checks::finish scan_stitch

write_db $::env(STAGE_OUTPUT)
