# Adds buffers to a routed partition until its cells take 58% of the free core

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDefUnits]

proc area_um2 {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

set free_area [area_um2 [$block getCoreArea]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - [area_um2 [$inst getBBox]]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set added 0
while {$cell_area < 0.58 * $free_area} {
  odb::dbInst_create $block $buffer "extra_buffer_$added"
  set cell_area [expr {$cell_area + $buffer_area}]
  incr added
}
puts "added $added buffers"

write_db $::env(CASE_OUTPUT)
