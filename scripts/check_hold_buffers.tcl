# Share of the standard-cell area that hold repair added, on a routed level

# Targets
set limit_percent 10.0

# Hold repair names its buffers hold<N>. Delay cells are barred from synthesis and setup repair,
# so any that appear came from hold repair as well.
set hold_prefix hold
set hold_masters {sg13g2_dlygate*}

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set cell_area 0.0
set hold_area 0.0
set cell_count 0
set hold_count 0
array set hold_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match *decap* $name] || [string match *fill* $name] || [string match *tap* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set is_hold [string match $hold_prefix* [$inst getName]]
  foreach pattern $hold_masters {
    if {[string match $pattern $name]} {
      set is_hold 1
    }
  }
  if {$is_hold} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr hold_kinds($name)
  }
}

if {!$cell_count} {
  error "check_hold_buffers: $::env(STAGE_INPUT) holds no standard cell"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "check_hold_buffers: $::env(STAGE_INPUT) is not routed"
}

set percent [expr {100.0 * $hold_area / $cell_area}]
set kinds [join [lmap {name count} [array get hold_kinds] { list $count $name }] ", "]
puts [format "hold buffers: %d cells, %.1f um2 (%s)" $hold_count $hold_area [expr {$kinds eq "" ? "none" : $kinds}]]
puts [format "standard cells: %d cells, %.1f um2, without fill, tap and decap" $cell_count $cell_area]
if {$percent < $limit_percent} {
  puts [format "PASS hold_buffer_area: %.2f%% of standard-cell area, limit %.0f%%" $percent $limit_percent]
  puts "check_hold_buffers: passed"
} else {
  puts [format "FAIL hold_buffer_area: %.2f%% of standard-cell area, limit %.0f%%" $percent $limit_percent]
  error "check_hold_buffers: failed"
}
