# Turns the lower-left bank of a placed partition upright, so its pins face the die edge

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend banks [list [$box yMin] [$box xMin] $inst]
}
set bank [lindex [lsort -integer -index 0 [lsort -integer -index 1 $banks]] 0 2]
set box [$bank getBBox]
set dbu [$block getDefUnits]
$bank setPlacementStatus PLACED
place_macro -macro_name [$bank getName] -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] -orientation R0 -exact
$bank setPlacementStatus FIRM
puts "flipped [$bank getName] to R0"

write_db $::env(CASE_OUTPUT)
