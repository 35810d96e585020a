# Power grid of the top level

source [file join $::env(FLOW_DIR) open.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Channels
set first [$block findInst [lindex $partition_row 0]]
set second [$block findInst [lindex $partition_row 1]]
set channel_left [microns [[$first getBBox] xMax]]
set channel [expr {[microns [[$second getBBox] xMin]] - $channel_left}]
set partition_pitch [expr {[microns [[$second getBBox] xMin]] - [microns [[$first getBBox] xMin]]}]

# TopMetal1 straps
# North-south conduction rests on TopMetal1 in the hub, the channels and the strips, since
# TopMetal2 runs east-west. The pitch divides the partition pitch, so a VDD and VSS pair sits in
# the middle of every channel, within the rounding of the pitch to the manufacturing grid. Over
# the partitions their own TopMetal1 takes over.
set pair_span [expr {2 * $top1_width + $top1_pair_gap}]
set top1_pitch [expr {round($partition_pitch / round($partition_pitch / $top1_pitch_target) * 100) / 100.0}]
set top1_offset [expr {round(fmod($channel_left + ($channel - $pair_span + $top1_width) / 2, $top1_pitch) * 100) / 100.0}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top1_width -spacing $top1_pair_gap \
  -pitch $top1_pitch -offset $top1_offset -starts_with POWER

# TopMetal2 straps
# East-west over the whole L, power only. They cross the partitions' full-height TopMetal1
# supply pins every strap pitch, so each pin is fed along its length. Offsets count to the
# middle of the first strap, so the first VDD strap lies along the south edge.
add_pdn_stripe -grid top -layer TopMetal2 -width $top2_width -spacing [expr {$top2_pitch / 2 - $top2_width}] \
  -pitch $top2_pitch -offset [expr {$top2_edge + $top2_width / 2}] -starts_with POWER

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are on TopMetal1, so the top only adds the vias up to its TopMetal2 straps.
define_pdn_grid -name partitions -macro -cells $partition_cell -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Each rail enters at six points on TopMetal2: VDD at a sixth, a half and five sixths of the south
# and of the west edge, VSS a fixed distance east (south edge) or north (west edge) of its VDD
# tap. Each point goes on the nearest strap of its net and is written for the sign-off
# configuration as layer, x and y in microns.
set top2 [[ord::get_db_tech] findLayer TopMetal2]
proc top2_straps {net} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $::top2 || [$box isVia]} continue
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    }
  }
  return $boxes
}

# The strap of $net nearest to point x, y that runs over x, or over the west edge for x = 0.
proc nearest_strap {net x y} {
  set best ""
  set best_distance inf
  foreach box [top2_straps $net] {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} continue
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "power_grid: no $net strap on TopMetal2 at $x $y"
  }
  return $best
}

set die [$block getDieArea]
set side_x [microns [$die xMax]]
set side_y [microns [$die yMax]]
set taps {VDD {} VSS {}}
foreach sixth $tap_sixths {
  set fraction [expr {$sixth / 6.0}]
  set x [expr {$fraction * $side_x}]
  foreach net {VDD VSS} shift [list 0 $tap_offset] {
    lassign [nearest_strap $net [expr {$x + $shift}] 0] x0 y0 x1 y1
    dict lappend taps $net [list TopMetal2 [format %.2f [expr {$x + $shift}]] [format %.2f [expr {($y0 + $y1) / 2}]]]
  }
  set y [expr {$fraction * $side_y}]
  foreach net {VDD VSS} shift [list 0 $tap_offset] {
    lassign [nearest_strap $net 0 [expr {$y + $shift}]] x0 y0 x1 y1
    dict lappend taps $net [list TopMetal2 [format %.2f [expr {$x0 + $top2_width / 2}]] [format %.2f [expr {($y0 + $y1) / 2}]]]
  }
}

set stream [open [file join $::env(REPORT_DIR) power_sources.toml] w]
puts $stream "\[power\]"
dict for {net points} $taps {
  set items [lmap point $points {
    lassign $point layer x y
    format {["%s", %s, %s]} $layer $x $y
  }]
  puts $stream "sources.$net = \[[join $items {, }]\]"
}
close $stream

puts [format "power_grid: TopMetal1 %.1f um pairs at %.2f um pitch, TopMetal2 %.1f um at %.1f um pitch" \
  $top1_width $top1_pitch $top2_width $top2_pitch]
dict for {net points} $taps {
  puts "power_grid: $net taps $points"
}

checks::supplies {VDD VSS} 1
checks::finish power_grid

write_db $::env(STAGE_OUTPUT)
