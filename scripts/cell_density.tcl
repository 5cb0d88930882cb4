# Cell density by bin

if { ![info exists ::env(DENSITY_ODB)] || ![file readable $::env(DENSITY_ODB)] } {
  puts "cell_density: FAIL no readable DENSITY_ODB"
  exit 1
}
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int(5.4 * $dbu)}]
set bin_area [expr {double($bin) * $bin}]

# Mark the bins that a macro touches
set macro_bins [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  for { set x [expr {[$box xMin] / $bin}] } { $x <= [$box xMax] / $bin } { incr x } {
    for { set y [expr {[$box yMin] / $bin}] } { $y <= [$box yMax] / $bin } { incr y } {
      dict set macro_bins $x,$y 1
    }
  }
}

# Add each cell's area to the bin of its centre
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}

# Count the bins outside macros by tenths of density
set counts [dict create]
dict for {key area} $cell_area {
  if { [dict exists $macro_bins $key] } {
    continue
  }
  dict incr counts [expr {min(9, int($area / $bin_area * 10))}]
}
puts "cell_density: [file tail $::env(DENSITY_ODB)], 5.4 um bins outside macros"
foreach tenth [lsort -integer [dict keys $counts]] {
  puts [format "cell_density: %3d to %3d%%  %5d bins" [expr {$tenth * 10}] [expr {$tenth * 10 + 10}] \
    [dict get $counts $tenth]]
}
