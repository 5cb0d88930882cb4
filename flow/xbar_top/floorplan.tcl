# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Keep partition origins on the M3 and M5 track grid and on whole rows, so their edge pins stay on track
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set x_grid 0.432
set row 0.27

# Find the partitions by master
set ingress {}
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    xbar_ingress { lappend ingress $inst }
    xbar_slice { lappend slices $inst }
  }
}
if {[llength $ingress] != 1 || [llength $slices] != 4} {
  utl::error FLW 910 "Floorplan: expected one ingress and four slices, found [llength $ingress] and [llength $slices]."
}
set ingress [lindex $ingress 0]
set by_name {}
foreach slice $slices {
  dict set by_name [$slice getName] $slice
}
set slices {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend slices [dict get $by_name $name]
}

# Place the ingress strip along the north edge, centred
set ingress_w [expr {[[$ingress getMaster] getWidth] / double($dbu)}]
set ingress_h [expr {[[$ingress getMaster] getHeight] / double($dbu)}]
set ingress_x [snap [expr {0.5 * ($core_x0 + $core_x1 - $ingress_w)}] $x_grid]
# Keep its origin on the M4 track grid too, for its side pins on M4, and so on a multiple of 2.16 um (8 rows)
set ingress_y [expr {floor(($core_y1 - $ingress_h) / 2.16) * 2.16}]
place_inst -name [$ingress getName] -origin [list $ingress_x $ingress_y] -orientation R0 -status FIRM
puts "floorplan: [$ingress getName] at ($ingress_x, $ingress_y), $ingress_w x $ingress_h"

# Place the slices in a row along the south edge in R0, with equal gaps at the ends and between them
set slice_w [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_h [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set count [llength $slices]
set gap [expr {($core_x1 - $core_x0 - $count * $slice_w) / ($count + 1)}]
if {$gap > 12.0} {
  set gap 12.0
}
set slice_pitch [snap [expr {$slice_w + $gap}] $x_grid]
set row_x [snap [expr {0.5 * ($core_x0 + $core_x1) - 0.5 * ($count - 1) * $slice_pitch - 0.5 * $slice_w}] $x_grid]
foreach slice $slices {
  place_inst -name [$slice getName] -origin [list $row_x $core_y0] -orientation R0 -status FIRM
  puts "floorplan: [$slice getName] at ($row_x, $core_y0), channel [format %.2f [expr {$slice_pitch - $slice_w}]] um"
  set row_x [expr {$row_x + $slice_pitch}]
}

# Report the band between the slice row and the strip
# The band's height is set by the broadcast's east-west tracks. The early global route (partitions as
# blocks, the top grid, signals to M8, a 25% track adjustment) put the busiest cut through the slice
# row at x = 386.5 um, near the east edge of the third slice, where 2,448 wires cross:
#   layer  wires  usable tracks  used
#   M2       667       828        81%   band only, shared with the band's cells
#   M4       681       765        89%   band only
#   M6       510       780        65%   band and strip
#   M8       590      1976        30%   band, strip and slice row
#   all     2448      4349        56%
# That route still overflowed on 418 gcell edges, worst at the channel mouths and in the middle of the
# band, so the broadcast does not fit this band yet.
set band_y0 [expr {$core_y0 + $slice_h}]
set band_y1 $ingress_y
puts "floorplan: band from [format %.2f $band_y0] to [format %.2f $band_y1] um, [format %.2f [expr {$band_y1 - $band_y0}]] um high"

# Remove the rows of the channels and of a strip along the slices' north edges
# The early global route overflowed where repair buffers piled up at the channel mouths and along the slice pins,
# which need every track at that edge. Without rows no cell can land there, and the channels stay plain.
set keep_out [expr {$band_y0 + 4.32}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($keep_out * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: removed $removed rows below [format %.2f $keep_out] um"

# Swap in the scan flops before any region takes their instances
source [file join [file dirname [info script]] .. common scan_replace.tcl]

# Keep each lane's station under its ingress port
# The station registers are found by the ingress output that feeds them, and the lane clock gates by the registers.
# Left alone, the placer pulls each lane toward the middle of its four slices, and all lanes would meet at the centre.
set lanes [llength [get_ports in*_credit]]
set lane_bits [llength [get_ports {in0_flit[*]}]]
set section [expr {$ingress_w / $lanes}]
set region_y0 [expr {$band_y1 - 0.5 * ($band_y1 - $band_y0)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set region [odb::dbRegion_create $block "station_lane$lane"]
  set x0 [expr {$ingress_x + $lane * $section}]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
    [expr {round(($x0 + $section) * $dbu)}] [expr {round($band_y1 * $dbu)}]
  set members {}
  set pins {}
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    lappend pins "bcast_flit\[[expr {$lane * $lane_bits + $bit}]\]"
  }
  foreach pin $pins {
    set net [[$ingress findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] ne [$ingress getMaster] && [[$inst getMaster] isSequential]} {
        dict set members [$inst getName] $inst
      }
    }
  }
  set gates {}
  dict for {name inst} $members {
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  dict for {name inst} [dict merge $members $gates] {
    $region addInst $inst
  }
  puts "floorplan: lane $lane station, [dict size $members] registers and [dict size $gates] gates in x [format %.1f $x0] to [format %.1f [expr {$x0 + $section}]]"
}
