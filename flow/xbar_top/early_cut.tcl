# Broadcast track budget at the busiest cut

# Read the routed top unless the route session has it loaded
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(EARLY_RESULTS)/5_0_early_grt.odb
}
set reports $::env(EARLY_REPORTS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {![info exists adjustments]} {
  set adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25 M8 0.25}
}

# Find the horizontal signal layers
set top_level [[$tech findLayer M8] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= $top_level} {
    lappend layers [$layer getName]
  }
}

# Count the guide segments that run through each gcell boundary, by layer
# A segment crosses a boundary when the boundary lies strictly inside it, so via landings are not counted.
set boundaries [[$block getGCellGrid] getGridX]
set count [llength $boundaries]
foreach layer $layers {
  set change($layer) [lrepeat [expr {$count + 1}] 0]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![info exists change($layer)]} {
      continue
    }
    set box [$guide getBox]
    set first [expr {[lsearch -sorted -integer -bisect $boundaries [$box xMin]] + 1}]
    set last [lsearch -sorted -integer -bisect $boundaries [expr {[$box xMax] - 1}]]
    if {$first <= $last} {
      lset change($layer) $first [expr {[lindex $change($layer) $first] + 1}]
      lset change($layer) [expr {$last + 1}] [expr {[lindex $change($layer) [expr {$last + 1}]] - 1}]
    }
  }
}
foreach layer $layers {
  set running 0
  set crossing($layer) {}
  foreach step $change($layer) {
    incr running $step
    lappend crossing($layer) $running
  }
}
# Take cuts only where they pass through the body of a partition in each row, never an edge margin or a channel
set spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set box [lindex [$master getObstructions] 0]
  set body_x0 [expr {$origin_x + [$box xMin]}]
  set body_x1 [expr {$origin_x + [$box xMax]}]
  foreach box [$master getObstructions] {
    set body_x0 [expr {max($body_x0, $origin_x + [$box xMin])}]
    set body_x1 [expr {min($body_x1, $origin_x + [$box xMax])}]
  }
  lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $body_x0 $body_x1]
}
set rows [llength [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]]
proc through_bodies {x} {
  global spans rows
  set bodies 0
  foreach span $spans {
    lassign $span x0 x1 body_x0 body_x1
    if {$x >= $x0 && $x <= $x1} {
      if {$x <= $body_x0 || $x >= $body_x1} {
        return 0
      }
      incr bodies
    }
  }
  return [expr {$bodies >= $rows}]
}

set busiest 0
set busiest_total -1
for {set index 0} {$index < $count} {incr index} {
  if {![through_bodies [lindex $boundaries $index]]} {
    continue
  }
  set total 0
  foreach layer $layers {
    incr total [lindex $crossing($layer) $index]
  }
  if {$total > $busiest_total} {
    set busiest $index
    set busiest_total $total
  }
}
set cut [lindex $boundaries $busiest]

# Count the tracks of a layer at the cut outside the partitions' obstructions and the supply straps
proc free_tracks {layer_name cut} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] + $origin_x <= $cut && [$box xMax] + $origin_x >= $cut} {
        lappend blocked [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $cut && [$box xMax] >= $cut} {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set half [expr {[$layer getPitch] / 2}]
  set free 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set open 1
    foreach span $blocked {
      if {$y > [lindex $span 0] - $half && $y < [lindex $span 1] + $half} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

# Report wires against usable tracks, which are the free tracks less the router's adjustment of each layer
set report [open $reports/early_cut.rpt w]
set line [format "Busiest cut at x = %.2f um: %d wires run east-west through it" [expr {$cut / double($dbu)}] $busiest_total]
puts $report $line
puts "early cut: $line"
set line [format "%-6s %8s %8s %8s %8s" layer wires tracks usable used]
puts $report $line
puts "early cut: $line"
set all_tracks 0
set all_usable 0
foreach layer $layers {
  set wires [lindex $crossing($layer) $busiest]
  set tracks [free_tracks $layer $cut]
  set usable [expr {int((1.0 - [dict get $adjustments $layer]) * $tracks)}]
  incr all_tracks $tracks
  incr all_usable $usable
  set line [format "%-6s %8d %8d %8d %7.1f%%" $layer $wires $tracks $usable [expr {$usable ? 100.0 * $wires / $usable : 0.0}]]
  puts $report $line
  puts "early cut: $line"
}
set line [format "%-6s %8d %8d %8d %7.1f%%" all $busiest_total $all_tracks $all_usable [expr {100.0 * $busiest_total / $all_usable}]]
puts $report $line
puts "early cut: $line"
close $report
