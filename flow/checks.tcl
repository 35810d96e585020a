# Checks that stop the flow: constraints that match nothing, unconstrained endpoints,
# illegal macros and open supplies

namespace eval checks {
  variable faults {}
  variable queries {get_ports get_pins get_cells get_nets get_clocks}

  proc fault {text} {
    variable faults
    lappend faults $text
    puts "check: $text"
  }

  proc finish {stage} {
    variable faults
    if {[llength $faults]} {
      error "$stage: [llength $faults] checks failed"
    }
    puts "$stage: checks passed"
  }

  # Every pattern of a query in the constraints must find something. Each query is wrapped while
  # the constraints are read, and its patterns are tried one by one.
  proc watch_queries {} {
    variable queries
    foreach query $queries {
      rename ::$query ::checks::plain_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
          set word [lindex $args $i]
          if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr i]]
          } elseif {[string index $word 0] eq "-"} {
            if {$word ne "-quiet"} {
              lappend options $word
            }
          } else {
            lappend patterns {*}$word
          }
        }
        if {"-of_objects" ni $options} {
          foreach pattern $patterns {
            if {![llength [::checks::plain_QUERY -quiet {*}$options $pattern]]} {
              ::checks::fault "QUERY $pattern matches nothing"
            }
          }
        }
        ::checks::plain_QUERY {*}$args
      }]
    }
  }

  proc unwatch_queries {} {
    variable queries
    foreach query $queries {
      rename ::$query {}
      rename ::checks::plain_$query ::$query
    }
  }

  # Timing endpoints and ports without constraints. Before the chains are stitched, the open
  # scan inputs of the swapped flops are the only ones allowed.
  proc endpoints {report {open_scan_allowed 0}} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set open_scan 0
    if {$open_scan_allowed} {
      foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SCD]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
          incr open_scan
        }
      }
    }
    set count 0
    set scan 0
    foreach line $lines {
      if {![string match "  *" $line]} continue
      set name [string trim $line]
      if {$open_scan && [string match "*/SCD" $name]} {
        incr scan
        continue
      }
      # An input that drives nothing is no endpoint; the structure check of sign-off judges it.
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        puts "note: input $name drives nothing"
        continue
      }
      incr count
      if {$count <= 20} {
        fault "unconstrained: $name"
      }
    }
    if {$count > 20} {
      fault "unconstrained: [expr {$count - 20}] more in $report"
    }
    if {$scan > $open_scan} {
      fault "unconstrained: [expr {$scan - $open_scan}] scan inputs beyond the open ones"
    }
  }

  # Violations in the router's report. The router takes the outside of a notch in the die (the
  # top's L) for an obstruction, so each port on a notch's edge gives a short that no wire can mend
  # and that sign-off's checker does not raise. Markers on such an edge against an unnamed
  # obstruction are counted apart; the first number returned holds all the others.
  proc route_violations {report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch_edges {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      set outer [expr {($x0 == $x1 && ($x0 == [$die xMin] || $x0 == [$die xMax])) ||
                       ($y0 == $y1 && ($y0 == [$die yMin] || $y0 == [$die yMax]))}]
      if {!$outer} {
        lappend notch_edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set count 0
    set notch 0
    set sources ""
    foreach line $lines {
      if {[regexp {srcs: (.*)} $line -> sources]} continue
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> a0 b0 a1 b1]} continue
      set x [expr {($a0 + $a1) / 2 * $dbu}]
      set y [expr {($b0 + $b1) / 2 * $dbu}]
      set on_notch 0
      if {[regexp {obstruction:\s*$} $sources]} {
        foreach edge $notch_edges {
          lassign $edge e0 f0 e1 f1
          if {$x >= $e0 - 5 && $x <= $e1 + 5 && $y >= $f0 - 5 && $y <= $f1 + 5} {
            set on_notch 1
          }
        }
      }
      if {$on_notch} {
        incr notch
      } else {
        incr count
      }
    }
    return [list $count $notch]
  }

  # Macros are placed and fixed, inside the core, on the manufacturing grid, and apart.
  proc macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
      }
      set box [$inst getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $corners x0 y0 x1 y1
      if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fault "macro $name lies outside the core"
      }
      lassign [$inst getOrigin] ox oy
      if {$ox % $grid || $oy % $grid} {
        fault "macro $name is off the manufacturing grid"
      }
      foreach {other box} $boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
          fault "macros $name and $other overlap"
        }
      }
      lappend boxes $name $corners
    }
  }

  # Every supply pin is on its net, and each grid is connected; before the cells are legal,
  # only the grid itself.
  proc supplies {nets {grid_only 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
          incr open
          if {$open <= 20} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
          }
        }
      }
    }
    if {$open > 20} {
      fault "[expr {$open - 20}] more supply pins are open"
    }
    foreach net $nets {
      set options [expr {$grid_only ? "-floorplanning" : ""}]
      if {[catch {check_power_grid -net $net {*}$options} message]} {
        fault "grid of $net: $message"
      }
    }
  }
}
