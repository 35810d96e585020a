# Channels between the partitions of the top

# Targets
set limit_um 40.0

read_db $::env(STAGE_INPUT)
source [file join $::env(LEVEL_DIR) settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    if {![$inst isPlaced]} {
      error "check_channels: [$inst getName] is not placed"
    }
    lappend partitions [list [$inst getName] [box_um [$inst getBBox]]]
  }
}
if {[llength $partitions] < 2} {
  error "check_channels: [llength $partitions] partitions of $partition_cell, nothing to measure"
}
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]

# Whether any row of the top overlaps the box
proc holds_rows {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 < $x1 && $x0 < $rx1 && $ry0 < $y1 && $y0 < $ry1} {
      return 1
    }
  }
  return 0
}

# Facing pairs
# Two partitions face each other where their extents overlap across the gap and no third one
# stands between them. A gap without rows carries only wires and is a channel. A gap with rows
# holds the top's own logic (the hub), which has no such limit.
set channels {}
set failures 0
foreach first $partitions {
  foreach second $partitions {
    lassign $first name_a box_a
    lassign $second name_b box_b
    if {[string compare $name_a $name_b] >= 0} continue
    lassign $box_a ax0 ay0 ax1 ay1
    lassign $box_b bx0 by0 bx1 by1
    if {min($ay1, $by1) > max($ay0, $by0)} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set strip [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set direction "east-west"
    } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set strip [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set direction "north-south"
    } else {
      continue
    }
    if {$gap < 0} {
      puts "FAIL overlap: $name_a and $name_b overlap"
      incr failures
      continue
    }
    lassign $strip sx0 sy0 sx1 sy1
    set between 0
    foreach third $partitions {
      lassign $third name_c box_c
      if {$name_c in [list $name_a $name_b]} continue
      lassign $box_c cx0 cy0 cx1 cy1
      if {$cx0 < $sx1 && $sx0 < $cx1 && $cy0 < $sy1 && $sy0 < $cy1} {
        set between 1
      }
    }
    if {$between} continue
    if {[holds_rows $sx0 $sy0 $sx1 $sy1]} {
      puts [format "hub: %s to %s, %.2f um %s, holds rows of the top" $name_a $name_b $gap $direction]
      continue
    }
    lappend channels [list $gap $name_a $name_b $direction]
  }
}

if {![llength $channels]} {
  error "check_channels: no channel between partitions found"
}
foreach channel [lsort -real -index 0 $channels] {
  lassign $channel gap name_a name_b direction
  set ok [expr {$gap <= $limit_um + 1e-6}]
  puts [format "%s channel %s-%s: %.2f um %s, limit %.0f" [expr {$ok ? "PASS" : "FAIL"}] $name_a $name_b $gap $direction $limit_um]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  error "check_channels: $failures failed"
}
puts "check_channels: passed"
