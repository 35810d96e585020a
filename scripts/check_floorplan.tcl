# Holds a placed partition and its flow settings to the floorplan and scan targets

# Targets
set target_utilization 52.0
set utilization_tolerance 2.0
set target_chains 4
set chain_balance 1.05
set top_signal_layer Metal5
set top_supply_layer TopMetal1

read_db $::env(STAGE_INPUT)
source [file join $::env(LEVEL_DIR) settings.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![string match "*decap*" [$master getName]] && ![string match "*fill*" [$master getName]]} {
    lappend cells $inst
  }
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# Utilization: cell area over the core less the macros
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set measured [expr {100.0 * $cell_area / $free_area}]
result utilization [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2), target %.0f +- %.0f" $measured $cell_area $free_area $target_utilization $utilization_tolerance]
result utilization_setting [expr {abs(100.0 * $utilization - $target_utilization) < 1e-6}] \
  [format "floorplan sized for %.0f%%" [expr {100.0 * $utilization}]]

# Macro orientation
# Banks above the band keep their pins at the bottom (R0), banks below it are mirrored (MX),
# so every SRAM pin faces the band.
set middle [expr {($core_y0 + $core_y1) / 2}]
set wrong {}
set upper {}
set lower {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {($y0 + $y1) / 2 > $middle} {
    lappend upper $inst
    if {$orient ne "R0"} {
      lappend wrong "[$inst getName] $orient"
    }
  } else {
    lappend lower $inst
    if {$orient ne "MX"} {
      lappend wrong "[$inst getName] $orient"
    }
  }
}
result macro_count [expr {[llength $upper] == 2 && [llength $lower] == 2}] "[llength $upper] banks above the band, [llength $lower] below"
result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? "facing away from the band: $wrong" : "upper R0, lower MX"}]

# Keep-outs: no cell within the halos, none in the spine
set halos {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $halo_side}] [expr {$y0 - $halo_pins}] [expr {$x1 + $halo_side}] [expr {$y1 + $halo_pins}]]
}
set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  foreach area [concat $halos $blockages] {
    if {[overlap $box $area]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepout_settings [expr {$halo_side > 0 && $halo_pins > 0 && [llength $blockages] > 0}] \
  "halo $halo_side um beside, $halo_pins um on the pin side, [llength $blockages] spine blockage"
result keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside, such as [lrange $intruders 0 4]" : "no cell inside a halo or the spine"}]

# Pin sides: every signal pin on the north edge, over the spine, on the vertical layers
set spine_x0 [expr {[tcl::mathfunc::min {*}[lmap inst $upper { lindex [box_um [$inst getBBox]] 2 }]]}]
set spine_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $upper { lindex [box_um [$inst getBBox]] 0 }]]}]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "[$bterm getName] unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      if {$y1 < [lindex $die 3] - 1e-3 || $x0 < $spine_x0 || $x1 > $spine_x1 || $layer ni $pin_layers} {
        lappend misplaced "[$bterm getName] $layer ($x0 $y0)"
      }
    }
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off the spine's north edge, such as [lrange $misplaced 0 3]" : "$pin_count pins on the north edge over the spine, on $pin_layers"}]

# Routing layers
lassign [split $signal_layers -] low high
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $top_signal_layer]} {
      lappend above [$net getName]
      break
    }
  }
}
set layer_ok [expr {[layer_level $high] <= [layer_level $top_signal_layer] && [layer_level $low] >= 1}]
foreach layer $pin_layers {
  set layer_ok [expr {$layer_ok && [layer_level $layer] <= [layer_level $top_signal_layer]}]
}
result routing_layers [expr {$layer_ok && ![llength $above]}] \
  "signals on $signal_layers, pins on $pin_layers, [llength $above] nets above $top_signal_layer"
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set supply_top [expr {max($supply_top, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
result supply_layers [expr {$supply_top == [layer_level $top_supply_layer]}] "supply grid up to routing level $supply_top"

# Scan chains: traced from each scan_in port through the scan inputs to its scan_out port
# A chain element's output can reach the next scan input through buffers that repair put in, so
# the search follows every single-input, single-output cell without a clock.
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {incr inputs}
    if {[$iterm isOutputSignal]} {incr outputs}
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc repeater_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next chain element behind a net, and the net it is reached on
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list [$iterm getInst] $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq $::lockup_cell} {
      return [list [$iterm getInst] $net]
    }
  }
  if {$net eq $::chain_end || $depth > 20} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      set out [repeater_out $inst]
      if {$out eq "NULL"} continue
      if {$out eq $::chain_end} {
        return [list "" $out]
      }
      set found [scan_successor $out [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set broken {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set ::chain_end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set steps 0
  while {$net ne $::chain_end && $net ne "NULL" && $steps < 100000} {
    set found [scan_successor $net]
    if {$found eq ""} {
      lappend broken "chain $chain after $length flops"
      break
    }
    lassign $found inst reached
    if {$inst eq ""} {
      set net $reached
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
    incr steps
  }
  lappend lengths $length
}
set total [tcl::mathop::+ 0 {*}$lengths]
result chains_present [expr {[llength $lengths] == $target_chains && $scan_chains == $target_chains && ![llength $broken] && $total == $scan_flops}] \
  "[llength $lengths] chains of $lengths, $total of $scan_flops scan flops[expr {[llength $broken] ? ", broken: $broken" : ""}]"
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set ratio [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  result chains_balanced [expr {$ratio <= $chain_balance}] [format "longest %.3f times the shortest" $ratio]
} else {
  result chains_balanced 0 "no chain to compare"
}

if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
