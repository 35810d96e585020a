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
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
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

# Units
# A flop whose output feeds only the data pin of another flop (a synchronizer's first stage,
# for one) is stitched right before that flop, so that its output still reaches one flop alone.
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
  if {[[$load getMTerm] getName] ne "D" || [$other findITerm SCD] eq "NULL" || $other eq $flop} continue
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

# Chains
# Units are cut into scan_chains groups of equal flop count from west to east, and each group
# is ordered by a nearest-neighbour walk from its scan_in pin.
set ranked [lsort -integer -index 0 [lmap unit $units {
  list [lindex [centre [lindex $unit 0]] 0] $unit
}]]
set share [expr {double([llength $flops]) / $scan_chains}]
set groups [lrepeat $scan_chains {}]
set counted 0
foreach item $ranked {
  set unit [lindex $item 1]
  set chain [expr {min($scan_chains - 1, int(($counted + [llength $unit] / 2.0) / $share))}]
  lset groups $chain [concat [lindex $groups $chain] [list $unit]]
  incr counted [llength $unit]
}

set chain_file [open [file join $::env(REPORT_DIR) scan_chains.txt] w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [port_net "scan_in\[$chain\]"]
  set tail [port_net "scan_out\[$chain\]"]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set left [lindex $groups $chain]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $left {
      lassign [centre [lindex $unit 0]] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order {*}$unit
    lassign [centre [lindex $unit end]] x y
  }

  # Wiring
  set source $head
  foreach flop $order {
    [$flop findITerm SCD] connect $source
    set source [output_net $flop]
    puts $chain_file "$chain [$flop getName]"
  }

  # Lockup latch
  # The chain ends in a latch that is open while its own clock is low, so the next clock tree
  # (the top's) sees the last bit half a period late and shift hold holds across the trees.
  set last [lindex $order end]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] "scan_lockup_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $source
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_if_unread [$iterm getInst]
    }
  }
  [$latch findITerm Q] connect $tail
  lassign [$last getLocation] lx ly
  foreach cell [list $latch $tie] {
    $cell setLocation $lx $ly
    $cell setPlacementStatus PLACED
  }
  puts $chain_file "$chain scan_lockup_$chain"
  lappend lengths [llength $order]
}
close $chain_file
global_connect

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
