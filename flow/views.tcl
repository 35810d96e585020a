# Abstract and timing view of a level at one corner, for the level above

set ::abstract_views 1
source [file join $::env(FLOW_DIR) open.tcl]

# A routed level is timed on its extracted wires.
if {[info exists ::env(EXTRACTION_RULES)]} {
  extract_for_timing $::env(EXTRACTION_RULES)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_TOP) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  # The top joins a partition's supplies on TopMetal1 alone, so the ends of the bank straps on
  # the east and west edges stay out of the partition's pins. Only this session changes, not the
  # database.
  if {[info exists ::env(SUPPLY_PIN_LAYER)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
            odb::dbBox_destroy $box
          }
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # Outline of an L
  # The abstract obstructs the bounding box of the die on every layer, notch included. For a die
  # that is not a rectangle each layer's obstruction is cut to the die's own rectangles instead,
  # so that the notch stays free for the block beside it.
  set block [ord::get_db_block]
  set outline [$block getDieAreaPolygon]
  if {![$outline isRect]} {
    set dbu [$block getDefUnits]
    set points [$outline getPoints]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rects {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      # Vertical edges that span this band, by x
      set crossings {}
      foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $start xa ya
        lassign $end xb yb
        if {$xa == $xb && min($ya, $yb) <= $y0 && max($ya, $yb) >= $y1} {
          lappend crossings $xa
        }
      }
      foreach {x0 x1} [lsort -integer $crossings] {
        lappend rects [format "     RECT  %g %g %g %g ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
    }
    set channel [open $::env(VIEW_LEF)]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set in_obstruction 0
    foreach line $lines {
      if {[regexp {^  OBS\s*$} $line]} {
        set in_obstruction 1
      } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
        set in_obstruction 0
      } elseif {$in_obstruction} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
          lappend output $line {*}$rects
        } elseif {![regexp {^\s*RECT\s} $line]} {
          error "views: unexpected line in the abstract's obstructions: $line"
        }
        continue
      }
      lappend output $line
    }
    set channel [open $::env(VIEW_LEF) w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    puts "views: obstructions of [file tail $::env(VIEW_LEF)] cut to [llength $rects] rectangles of the outline"
  }
}
