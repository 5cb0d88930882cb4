# Top pin placement

# The flow sources this file inside a procedure, so the edges are declared global for the procedures below
global die_x0 die_y0 die_x1 die_y1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set tech [[ord::get_db] getTech]

# Put each port that meets a partition pin on the die's nearest edge straight above or below that pin, on its layer
set aligned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$pin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set inst_box [$inst getBBox]
    set north [expr {[$box yMax] >= [$inst_box yMax] && $die_y1 - [$inst_box yMax] / double($dbu) < 5.0}]
    set south [expr {[$box yMin] <= [$inst_box yMin] && [$inst_box yMin] / double($dbu) - $die_y0 < 5.0}]
    if {!$north && !$south} {
      continue
    }
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$north ? $die_y1 : $die_y0}]] \
      -pin_size [list $width 0.4] -force_to_die_boundary
    incr aligned
    break
  }
}
puts "pins: $aligned ports aligned to partition pins"

# Put a group of pins along the west or east edge, alternating M4 and M6
proc place_side_column {names side y_centre spacing} {
  global die_x0 die_x1
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set x [expr {$side eq "west" ? $die_x0 : $die_x1}]
  set y [expr {$y_centre - 0.5 * ([llength $names] - 1) * $spacing}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch width
    set y_track [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y_track] -pin_size [list 0.4 $width] \
      -force_to_die_boundary
    set y [expr {$y + $spacing}]
    incr index
  }
  puts "pins: [llength $names] on the $side edge"
}

# Find the band between the slice row and the ingress strip
set band_y0 $die_y1
set band_y1 $die_y0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "xbar_ingress"} {
    set band_y1 [expr {[$box yMin] / double($dbu)}]
  } else {
    set band_y0 [expr {min($band_y0, [$box yMax] / double($dbu))}]
  }
}
set band_centre [expr {0.5 * ($band_y0 + $band_y1)}]

# Place APB, pclk and presetn on the west edge beside the register block
set names {pclk presetn}
foreach port [get_ports {apb_*}] {
  lappend names [get_name $port]
}
place_side_column [lsort -dictionary $names] west $band_centre 0.288

# Place scan on the east edge
set names {scan_en}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  lappend names [get_name $port]
}
place_side_column [lsort -dictionary $names] east $band_centre 0.192

# Place clk and rst_n at the middle of the north edge, on M7 to pass over the strip
set middle [expr {0.5 * ($die_x0 + $die_x1)}]
set offset 0.016
set pitch 0.064
foreach name {clk rst_n} shift {-0.512 0.512} {
  set x [expr {$offset + round(($middle + $shift - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M7 -location [list $x $die_y1] -pin_size {0.032 0.4} -force_to_die_boundary
}
puts "pins: clk and rst_n at the middle of the north edge"
