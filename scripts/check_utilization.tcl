# Utilization of a routed partition: its standard cells over the core less the macros

# Targets
set target_percent 52.0
set tolerance_percent 2.0

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc area_um2 {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Scan, tree and repair cells count; fill, tap and decap cells do not.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    incr macro_count
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match *decap* $name] || [string match *fill* $name] || [string match *tap* $name]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "check_utilization: $::env(STAGE_INPUT) is not routed"
}
if {!$cell_count} {
  error "check_utilization: $::env(STAGE_INPUT) holds no standard cell"
}

set core_area [area_um2 [$block getCoreArea]]
set free_area [expr {$core_area - $macro_area}]
set percent [expr {100.0 * $cell_area / $free_area}]
puts [format "standard cells: %d, %.0f um2, without fill, tap and decap" $cell_count $cell_area]
puts [format "core: %.0f um2, less %d macros of %.0f um2, leaves %.0f um2" $core_area $macro_count $macro_area $free_area]
set ok [expr {abs($percent - $target_percent) <= $tolerance_percent}]
puts [format "%s utilization: %.2f%%, target %.0f%% +- %.0f" [expr {$ok ? "PASS" : "FAIL"}] $percent $target_percent $tolerance_percent]
if {!$ok} {
  error "check_utilization: failed"
}
puts "check_utilization: passed"
