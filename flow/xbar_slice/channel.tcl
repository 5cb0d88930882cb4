# Slice channel usage after global routing

read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the channel between the macro columns
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set west [$die xMin]
set east [$die xMax]
set top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $centre} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
  set top [expr {max($top, [$box yMax])}]
}
puts [format "Channel: x %.2f to %.2f um, %.2f um wide, macros up to y %.2f um" \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {($east - $west) / double($dbu)}] \
  [expr {$top / double($dbu)}]]

# Count the nets whose guides cross each cut on M3 and M5, against the tracks
set guided 0
foreach cut {0.97 0.75 0.5 0.25} {
  set y [expr {int($top * $cut)}]
  foreach layer_name {M3 M5} {
    set layer [$tech findLayer $layer_name]
    set crossing 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        incr guided
        if {[$guide getLayer] ne $layer} {
          continue
        }
        set box [$guide getBox]
        if {[$box yMin] < $y && [$box yMax] > $y && [$box xMax] > $west && [$box xMin] < $east} {
          incr crossing
          break
        }
      }
    }
    set tracks [expr {($east - $west) / [$layer getPitch]}]
    puts [format "Channel: y %7.2f um %s %5d nets on %5d tracks, %5.1f%%" [expr {$y / double($dbu)}] \
      $layer_name $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
  }
}
if {$guided == 0} {
  error "Channel: the database holds no route guides"
}
