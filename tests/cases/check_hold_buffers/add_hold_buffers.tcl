# Adds hold buffers to a routed partition until they hold 12% of its standard-cell area

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set dbu [$block getDefUnits]

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}

set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set added 0
while {$hold_area < 0.12 * $cell_area} {
  odb::dbInst_create $block $buffer "hold_case_$added"
  set cell_area [expr {$cell_area + $buffer_area}]
  set hold_area [expr {$hold_area + $buffer_area}]
  incr added
}
puts "added $added hold buffers"

write_db $::env(CASE_OUTPUT)
