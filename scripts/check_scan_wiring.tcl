# Wire that only the scan chains use, against all signal wire of a level, for the whole block's figure

source [file join [file dirname [info script]] scan_trace.tcl]
open_level
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Pins
# A pin is a list {name x y shapes}: a point for estimates (the centre of its first shape) and
# its shapes, each {layer x0 y0 x1 y1}. A cell's shapes are turned by its orientation, of which
# the rows and the partitions use the four that keep the axes.
proc iterm_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch -- $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
          error "check_scan_wiring: [$inst getName] is placed $orient"
        }
      }
      lappend shapes [list [$layer getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
        [expr {$left + $x1}] [expr {$bottom + $y1}]]
    }
  }
  if {![llength $shapes]} {
    error "check_scan_wiring: [$inst getName]/[[$iterm getMTerm] getName] has no shapes"
  }
  lassign [lindex $shapes 0] -> x0 y0 x1 y1
  set name "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
  return [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $shapes]
}

proc bterm_pins {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [lindex $shapes 0] -> x0 y0 x1 y1
  return [list [list [$bterm getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $shapes]]
}

# Driver and loads of a net. The driver is a list of pins (a port may have several shapes), and
# each load a list of the object it stands for and its pins, so that the scan input can be told
# from the rest.
proc net_pins {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend driver [iterm_pin $iterm]
    } else {
      lappend loads [list $iterm [list [iterm_pin $iterm]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {![llength [$bterm getBPins]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver {*}[bterm_pins $bterm]
    } else {
      lappend loads [list $bterm [bterm_pins $bterm]]
    }
  }
  return [list $driver $loads]
}

# Steiner estimate
# Points join a rectilinear tree one at a time, nearest first, each by an L-shaped wire to the
# nearest point of the tree so far. The tree is a list of segments {x0 y0 x1 y1}.
proc tree_distance {tree x y} {
  set best inf
  foreach segment $tree {
    lassign $segment x0 y0 x1 y1
    set cx [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set cy [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set near [list $cx $cy]
    }
  }
  return [list $best {*}$near]
}

proc steiner_tree {points} {
  lassign [lindex $points 0] x y
  set tree [list [list $x $y $x $y]]
  set length 0.0
  set left [lrange $points 1 end]
  while {[llength $left]} {
    set best inf
    set index 0
    foreach point $left {
      lassign [tree_distance $tree {*}$point] distance nx ny
      if {$distance < $best} {
        set best $distance
        set pick [list $index $nx $ny]
      }
      incr index
    }
    lassign $pick index nx ny
    lassign [lindex $left $index] x y
    set left [lreplace $left $index $index]
    lappend tree [list $x $y $nx $y] [list $nx $y $nx $ny]
    set length [expr {$length + $best}]
  }
  return [list $length $tree]
}

proc pin_points {pins} {
  return [lmap pin $pins {lrange $pin 1 2}]
}

proc steiner_length {net} {
  lassign [net_pins $net] driver loads
  set points [pin_points [lrange $driver 0 0]]
  foreach load $loads {
    lappend points {*}[pin_points [lrange [lindex $load 1] 0 0]]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  return [expr {[lindex [steiner_tree $points] 0] / $::dbu}]
}

# Length that the scan input adds to the Steiner tree of the net's other pins
proc steiner_increment {net scan_object} {
  lassign [net_pins $net] driver loads
  set points [pin_points [lrange $driver 0 0]]
  set scan_point ""
  foreach load $loads {
    lassign $load object pins
    set point [lindex [pin_points $pins] 0]
    if {$object eq $scan_object} {
      set scan_point $point
    } else {
      lappend points $point
    }
  }
  if {$scan_point eq "" || ![llength $points]} {
    error "check_scan_wiring: no pins to estimate [$net getName] by"
  }
  lassign [steiner_tree $points] length tree
  return [expr {[lindex [tree_distance $tree {*}$scan_point] 0] / $::dbu}]
}

# Routed wire as a graph
# The router writes a net as separate paths, so the graph is rebuilt from their geometry: a
# node is a layer and point, a wire is split wherever a node of its layer lies on it, and
# overlapping wires merge. Vias join their two layers at length 0. The nodes inside a pin's
# shapes merge into one node for that pin. The result fills the arrays that name: nodes, edges
# (node -> list of {neighbour length}), and pin_node (pin index -> node).
proc read_wire {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set wires {}
  set vias {}
  set layer ""
  set last ""
  set junctions {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last ""
      } $::odb::dbWireDecoder_JUNCTION {
        set layer [[$decoder getLayer] getName]
        set from [$decoder getJunctionValue]
        if {![dict exists $junctions $from]} {
          return [list "junction $from"]
        }
        set last [dict get $junctions $from]
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        set point [list $layer $x $y]
        if {$last ne "" && $last ne $point} {
          lassign $last -> lx ly
          if {$lx != $x && $ly != $y} {
            return [list "diagonal wire"]
          }
          lappend wires [list $layer $lx $ly $x $y]
        }
        set last $point
        dict set junctions [$decoder getJunctionId] $point
      } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        if {$last eq ""} {
          return [list "via without a point"]
        }
        lassign $last -> x y
        set layer [[$decoder getLayer] getName]
        set point [list $layer $x $y]
        lappend vias [list $last $point]
        set last $point
        dict set junctions [$decoder getJunctionId] $point
      } $::odb::dbWireDecoder_RECT - $::odb::dbWireDecoder_ITERM - $::odb::dbWireDecoder_BTERM \
        - $::odb::dbWireDecoder_RULE {
      } default {
        return [list "wire element $opcode"]
      }
  }
  return [list $wires $vias]
}

proc build_graph {net pins} {
  upvar 1 nodes nodes edges edges pin_node pin_node
  set read [read_wire $net]
  if {[llength $read] != 2} {
    return [list "wire not read" [lindex $read 0]]
  }
  lassign $read wires vias

  # Nodes by layer and line
  array set on_row {}
  array set on_column {}
  set points {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    lappend points [list $layer $x0 $y0] [list $layer $x1 $y1]
  }
  foreach via $vias {
    lappend points {*}$via
  }
  set points [lsort -unique $points]
  foreach point $points {
    lassign $point layer x y
    lappend on_row($layer,$y) $x
    lappend on_column($layer,$x) $y
  }

  # Pins take over the nodes inside their shapes
  array set alias {}
  set pin_node {}
  set index 0
  foreach owner $pins {
    set node "pin $index"
    set found 0
    foreach pin $owner {
      lassign $pin name -> -> shapes
      foreach shape $shapes {
        lassign $shape pin_layer x0 y0 x1 y1
        foreach point $points {
          lassign $point layer x y
          if {$layer eq $pin_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            if {[info exists alias($point)] && $alias($point) ne $node} {
              return [list "pins sharing a wire point" $name]
            }
            set alias($point) $node
            set found 1
          }
        }
      }
    }
    if {!$found} {
      return [list "pin not on the wire" $name]
    }
    lappend pin_node $node
    incr index
  }

  # Edges, split at every node on a wire
  set seen {}
  set nodes {}
  array unset edges
  foreach point $points {
    set node [expr {[info exists alias($point)] ? $alias($point) : $point}]
    if {![dict exists $seen $node]} {
      dict set seen $node 1
      lappend nodes $node
      set edges($node) {}
    }
  }
  set pairs {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    if {$y0 == $y1} {
      set line [lsort -integer -unique [lmap x $on_row($layer,$y0) {
        if {$x < min($x0, $x1) || $x > max($x0, $x1)} continue
        set x
      }]]
      set line [lmap x $line {list $layer $x $y0}]
    } else {
      set line [lsort -integer -unique [lmap y $on_column($layer,$x0) {
        if {$y < min($y0, $y1) || $y > max($y0, $y1)} continue
        set y
      }]]
      set line [lmap y $line {list $layer $x0 $y}]
    }
    foreach from [lrange $line 0 end-1] to [lrange $line 1 end] {
      lassign $from -> fx fy
      lassign $to -> tx ty
      dict set pairs [list $from $to] [expr {abs($tx - $fx) + abs($ty - $fy)}]
    }
  }
  foreach via $vias {
    dict set pairs [lsort $via] 0
  }
  set joined {}
  dict for {pair length} $pairs {
    lassign $pair from to
    if {[info exists alias($from)]} {
      set from $alias($from)
    }
    if {[info exists alias($to)]} {
      set to $alias($to)
    }
    if {$from eq $to} continue
    set key [lsort [list $from $to]]
    if {[dict exists $joined $key]} {
      return [list loop [lindex $key 0]]
    }
    dict set joined $key 1
    lappend edges($from) [list $to $length]
    lappend edges($to) [list $from $length]
  }
  return ""
}

# Scan-only wire of a routed net: from the scan input's pin toward the driver, up to the first
# node whose subtree also holds another load. It returns the length in um, or a reason why the
# wire can't be read that way.
proc routed_branch {net scan_object} {
  lassign [net_pins $net] driver loads
  if {![llength $driver]} {
    return [list "" "no driver" ""]
  }

  # Pins: the driver's shapes, then each load's
  set pins [list $driver]
  set owner [list driver]
  foreach load $loads {
    lassign $load object shapes
    lappend pins $shapes
    lappend owner [expr {$object eq $scan_object ? "scan" : "load"}]
  }
  set problem [build_graph $net $pins]
  if {$problem ne ""} {
    return [list "" {*}$problem]
  }

  # Tree from the driver
  set root [lindex $pin_node 0]
  array set parent [list $root ""]
  array set up_length [list $root 0]
  set order [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach edge $edges($node) {
      lassign $edge next length
      if {$next eq $parent($node)} continue
      if {[info exists parent($next)]} {
        return [list "" loop $next]
      }
      set parent($next) $node
      set up_length($next) $length
      lappend order $next
    }
  }

  # Loads below each node
  array set below {}
  set scan_node ""
  foreach node $pin_node who $owner shapes $pins {
    if {![info exists parent($node)]} {
      return [list "" "pin not reached from the driver" [lindex $shapes 0 0]]
    }
    if {$who eq "driver"} continue
    if {$who eq "scan"} {
      set scan_node $node
    }
    incr below($node)
  }
  foreach node [lreverse $order] {
    if {![info exists below($node)]} {
      set below($node) 0
    }
    if {$parent($node) ne ""} {
      incr below($parent($node)) $below($node)
    }
  }
  set length 0
  set node $scan_node
  while {$parent($node) ne "" && $below($node) == 1} {
    incr length $up_length($node)
    set node $parent($node)
  }
  return [list [expr {double($length) / $::dbu}] "" ""]
}

# Signal wire
# Every net but power and ground counts, clock nets included. A net of two pins or more that
# has no routed wire counts at its Steiner estimate, as on a placed database.
set signal_length 0.0
set signal_nets 0
set estimated_nets 0
set estimated_length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set signal_length [expr {$signal_length + double([$wire getLength]) / $dbu}]
  } else {
    set length [steiner_length $net]
    if {$length > 0} {
      incr estimated_nets
      set estimated_length [expr {$estimated_length + $length}]
    }
    set signal_length [expr {$signal_length + $length}]
  }
  incr signal_nets
}
if {$signal_length <= 0} {
  error "check_scan_wiring: $::env(STAGE_INPUT) has no signal wire, routed or placed"
}

# Chains
# A link runs from one element's scan output (or the scan_in port) to the next element's scan
# input, through any repeaters. The lockup latches' own tie nets count as scan wire too.
set count [chain_ports]
if {!$count} {
  error "check_scan_wiring: $::env(DESIGN_TOP) has no scan_in port"
}
set faults {}
set chain_links {}
set tie_nets {}
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [trace_chain $chain] elements passed fault
  if {$fault ne ""} {
    lappend faults $fault
    continue
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach element $elements {
    lassign $element kind name pin
    lassign [scan_fanout $net] entries nets
    lappend chain_links [list $chain "$kind $name" $nets]
    switch -- $kind {
      port {
        break
      }
      partition {
        set net [[[$block findInst $name] findITerm "scan_out\[$pin\]"] getNet]
      }
      default {
        set inst [$block findInst $name]
        set net [[$inst findITerm Q] getNet]
        if {$kind eq "lockup"} {
          set reset [[$inst findITerm RESET_B] getNet]
          if {$reset ne "NULL" && [llength [$reset getITerms]] == 2} {
            lappend tie_nets [list $chain "tie of $name" [list [list $reset 1]]]
          }
        }
      }
    }
  }
}
if {[llength $faults]} {
  error "check_scan_wiring: chains could not be traced: [join $faults {; }]"
}
array set only_scan {}
foreach link $chain_links {
  foreach item [lindex $link 2] {
    lassign $item net only
    set only_scan($net) $only
  }
}

# Scan input that the chain leaves a shared net by: a scan input, a scan_out port, or a
# repeater whose output serves the chain alone. A repeater whose output also serves logic
# leaves no scan-only wire on this net.
proc scan_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[scan_entry $iterm] ne ""} {
      lappend found $iterm
    } elseif {[repeater [$iterm getInst]]} {
      set output [[lindex [output_pins [$iterm getInst]] 0] getNet]
      if {[info exists ::only_scan($output)] && $::only_scan($output)} {
        lappend found $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Nets of the links
# A net that serves the chain alone counts whole. On a shared net the routed branch of the scan
# input counts, or the Steiner increment where the routed wire can't be read that way. A link
# is estimated when any of its nets is.
set scan_length 0.0
set net_methods {whole 0 branch 0 steiner 0 none 0}
set method_length {whole 0.0 branch 0.0 steiner 0.0 none 0.0}
set link_methods {routed 0 steiner 0}
set reasons {}
set details {}
set links {}
foreach link [concat $chain_links $tie_nets] {
  lassign $link chain target nets
  set link_length 0.0
  set link_method routed
  foreach item $nets {
    lassign $item net only
    set name [plain_name [$net getName]]
    if {$only} {
      if {[$net getWire] ne "NULL"} {
        set method whole
        set length [expr {double([[$net getWire] getLength]) / $dbu}]
      } else {
        set method steiner
        set length [steiner_length $net]
        dict incr reasons "no routed wire"
      }
    } else {
      set scan_loads [scan_load $net]
      if {[llength $scan_loads] > 1} {
        error "check_scan_wiring: $name feeds [llength $scan_loads] scan inputs"
      }
      if {![llength $scan_loads]} {
        set method none
        set length 0.0
      } else {
        set scan_object [lindex $scan_loads 0]
        set problem "no routed wire"
        set where ""
        if {[$net getWire] ne "NULL"} {
          lassign [routed_branch $net $scan_object] length problem where
        }
        if {$problem eq ""} {
          set method branch
        } else {
          set method steiner
          set length [steiner_increment $net $scan_object]
          dict incr reasons $problem
          lappend details [list $name $problem $where]
        }
      }
    }
    if {$method eq "steiner"} {
      set link_method steiner
    }
    dict incr net_methods $method
    dict set method_length $method [expr {[dict get $method_length $method] + $length}]
    set link_length [expr {$link_length + $length}]
  }
  dict incr link_methods $link_method
  set scan_length [expr {$scan_length + $link_length}]
  lappend links [list $link_length $chain $link_method [plain_name $target]]
}

# Links by length, for the stitch
set link_file [open [file join $::env(REPORT_DIR) scan_links.txt] w]
puts $link_file "# Scan-only wire of every link of $::env(DESIGN_TOP), generated by scripts/check_scan_wiring.tcl"
puts $link_file "# length_um chain method element_fed"
foreach link [lsort -real -decreasing -index 0 $links] {
  puts $link_file [format "%.2f %d %s %s" {*}$link]
}
close $link_file

set routed [expr {$estimated_nets ? "$estimated_nets nets estimated" : "routed"}]
puts [format "signal wire: %.0f um on %d nets, %s (%.0f um estimated)" $signal_length $signal_nets $routed $estimated_length]
puts [format "scan wire: %.0f um on %d links of %d chains and %d lockup ties, %d routed and %d estimated" \
  $scan_length [llength $chain_links] $count [llength $tie_nets] [dict get $link_methods routed] [dict get $link_methods steiner]]
foreach method {whole branch steiner none} label {
  "serve the chain alone, routed wire whole"
  "shared, routed branch of the scan input"
  "Steiner increment"
  "shared, the chain goes on through a shared repeater"
} {
  puts [format "  %-8s %6d nets %10.0f um  %s" $method [dict get $net_methods $method] [dict get $method_length $method] $label]
}
dict for {reason number} $reasons {
  puts [format "  estimated: %d nets, %s" $number $reason]
}
foreach detail [lrange $details 0 9] {
  puts "  [join $detail {, }]"
}
puts "longest links:"
foreach link [lrange [lsort -real -decreasing -index 0 $links] 0 9] {
  puts [format "  %8.0f um  chain %d  %s  %s" {*}$link]
}

# Partition instances, which the whole block's figure counts once each
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfr_carrier"} {
    incr partitions
  }
}

# The limit holds for the whole block, which make check-scan-wiring-block sums from both levels.
set percent [expr {100.0 * $scan_length / $signal_length}]
puts [format "scan_wiring level=%s scan_wire_um=%.1f signal_wire_um=%.1f percent=%.3f links=%d routed_links=%d steiner_links=%d whole_nets=%d branch_nets=%d steiner_nets=%d shared_repeater_nets=%d estimated_signal_nets=%d partitions=%d" \
  $::env(DESIGN_TOP) $scan_length $signal_length $percent [llength $links] \
  [dict get $link_methods routed] [dict get $link_methods steiner] [dict get $net_methods whole] \
  [dict get $net_methods branch] [dict get $net_methods steiner] [dict get $net_methods none] $estimated_nets $partitions]
puts [format "PASS scan_wiring measured: %.2f%% of the level's signal wire" $percent]
puts "check_scan_wiring: passed"
