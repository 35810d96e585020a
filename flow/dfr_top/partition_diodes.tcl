# Antenna diodes at the partitions' pins

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# A partition's abstract gives each pin's antenna figures only as seen from inside, and counts an
# output's driver from the layer where it joins, so the top's own antenna check can pass nets
# that break the rule in the merged GDS. Every input of a partition gets a diode beside its pin,
# and every gate that a partition drives gets one beside it. The placer keeps the diodes at the
# pins clear of the pin keep-outs, so they land at the keep-out's edge next to the pin.
global_route -start_incremental

set count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master "partition_diode_$::count"]
  incr ::count
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set pin_diodes {}
set gate_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set diode [add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend pin_diodes $diode $iterm
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      add_diode $net $x $y
      incr gate_diodes
    }
  }
}

detailed_placement
set_dont_touch [get_cells partition_diode_*]
global_route -end_incremental
global_connect
check_placement -verbose

# Distance of each diode at a partition input from its pin, to show what the keep-outs leave
set farthest 0.0
foreach {diode iterm} $pin_diodes {
  set diode_box [$diode getBBox]
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$diode_box xCenter] - [$pin_box xCenter]) + abs([$diode_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "partition_diodes: %d beside partition inputs, farthest %.1f um from its pin; %d beside gates that partitions drive" \
  [expr {[llength $pin_diodes] / 2}] $farthest $gate_diodes]

checks::supplies {VDD VSS}
checks::finish partition_diodes

write_db $::env(STAGE_OUTPUT)
