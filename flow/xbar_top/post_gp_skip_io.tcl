# Top steps after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set ingress [$block findInst u_ingress]
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set count [llength $slices]
set lanes [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] in*_credit]]
set band_y0 [expr {[[[lindex $slices 0] getBBox] yMax] / double($dbu)}]
set band_y1 [expr {[[$ingress getBBox] yMin] / double($dbu)}]
set region_y0 [expr {0.5 * ($band_y0 + $band_y1)}]

# Place each station valid register TOP_VALID_FRACTION of the way from its ingress pin to its slice's landing pin
# A valid runs from one lane to one slice, up to 420 um across the band. The placer kept the register near the
# ingress, which left the whole distance to the station's cycle, whose budget is the smaller one: the slice's landing
# valid feeds bank select, and the stations launch after the slices' pins are clocked, so slice landing valids failed
# setup by up to 157 ps on the global route of top route run 11 while the ingress side had slack. Halfway, as up to
# top route run 20, they still missed by up to 193 ps there (config.mk). Regions did not hold them there (top route run 13 found them up to 100 um outside), and
# the macro placer refuses fixed standard cells (MPL-0050), so each register is placed and fixed here, after the
# first global placement and ahead of the chains' stitching, on a row of the band's upper half, eight rows apart for
# registers that share a point, and clear of the tap cells.
# The registers are found by name, since each takes its valid through its reset gate; the database escapes the
# brackets of a name.
set valid_registers {}
for {set index 0} {$index < $lanes * $count} {incr index} {
  dict set valid_registers $index {}
}
set fixed {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bcast_station\.out_valid\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && [[$inst getMaster] isSequential]} {
    dict lappend valid_registers $index $inst
  } elseif {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed [$inst getBBox]
  }
}

# Step a box east by sites until it clears every fixed cell
proc ::valid_clear_x {x0 y0 width height fixed} {
  set site [expr {54}]
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$x0 + $step * $site}]
    set clear 1
    foreach box $fixed {
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y0 + $height && [$box yMax] > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  utl::error FLW 912 "post_gp: no free site for a station valid register near x [expr {$x0 / 1000.0}] um"
}

set site_w 0.054
set row_h 0.27
set valid_row0 [expr {int(ceil(($region_y0 + 2.0 - $core_y0) / $row_h))}]
set placed 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set slice 0} {$slice < $count} {incr slice} {
    set index [expr {$lane * $count + $slice}]
    set registers [dict get $valid_registers $index]
    if {[llength $registers] != 1} {
      utl::error FLW 911 "post_gp: [llength $registers] registers for station valid $index, not one."
    }
    set inst [lindex $registers 0]
    set from_x [lindex [[$ingress findITerm "bcast_valid\[$index\]"] getAvgXY] 1]
    set to_x [lindex [[[lindex $slices $slice] findITerm "land_valid\[$lane\]"] getAvgXY] 1]
    set along [expr {$from_x + $::env(TOP_VALID_FRACTION) * ($to_x - $from_x)}]
    set x [expr {$core_x0 + round(($along / double($dbu) - $core_x0) / $site_w) * $site_w}]
    set y [expr {$core_y0 + ($valid_row0 + 8 * ($index % 8)) * $row_h}]
    set orient R0
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == round($y * $dbu)} {
        set orient [$candidate getOrient]
      }
    }
    set master [$inst getMaster]
    set x_dbu [::valid_clear_x [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$master getWidth] [$master getHeight] $fixed]
    $inst setOrient $orient
    $inst setLocation $x_dbu [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend fixed [$inst getBBox]
    incr placed
  }
}
puts "post_gp: $placed station valid registers fixed at $::env(TOP_VALID_FRACTION) of the way from their ingress to their slice pins"

# Place the settings registers beside the ingress pins that they drive
# port_enable and settings_valid leave the APB block at the west edge for the ingress's pins along the strip, up to
# 450 um away, and the ingress takes them deep into its logic (230 ps of setup at settings_valid), so they missed
# setup by up to 348 ps after the repair ahead of top route run 13's global route. Beside the pins, the long wire moves
# to their inputs: the settings word, a crossing bounded to one fabric period without clock latency, and the load
# enable from the settings synchronizer, which has the whole period.
# The settings registers take the highest row that runs the band's width under the strip, and every second row below
# it. Counted from the strip's edge instead, the top one of every four stood in the strip's halo, where rows are left
# only beside the strip at the die's edges, and so no followpin: in top route run 18 three of them had their VDD rail
# on no grid (PSM-0069 in the final report).
set strip_row -1
set core_w [expr {[$core xMax] - [$core xMin]}]
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {[[$row getBBox] yMax] <= round($band_y1 * $dbu) && [[$row getBBox] dx] > $core_w / 2} {
    set strip_row [expr {max($strip_row, int(round(($row_y / double($dbu) - $core_y0) / $row_h)))}]
  }
}
if {$strip_row < 6} {
  utl::error FLW 914 "post_gp: no row under the strip for the settings registers"
}
set settings 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp {^u_apb_regs\.port_enable\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    set pin "port_enable\[$bit\]"
  } elseif {[regexp {^u_apb_regs\.settings_valid\$} [$inst getName]]} {
    set pin settings_valid
  } else {
    continue
  }
  set pin_x [lindex [[$ingress findITerm $pin] getAvgXY] 1]
  set x [expr {$core_x0 + round(($pin_x / double($dbu) - $core_x0) / $site_w) * $site_w}]
  set y [expr {$core_y0 + ($strip_row - 2 * ($settings % 4)) * $row_h}]
  set orient ""
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == round($y * $dbu)} {
      set orient [$candidate getOrient]
    }
  }
  if {$orient eq ""} {
    utl::error FLW 915 "post_gp: no row at y = $y um for [$inst getName]"
  }
  set master [$inst getMaster]
  set x_dbu [::valid_clear_x [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$master getWidth] [$master getHeight] $fixed]
  $inst setOrient $orient
  $inst setLocation $x_dbu [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend fixed [$inst getBBox]
  incr settings
}
if {$settings != $lanes + 1} {
  utl::error FLW 913 "post_gp: found $settings settings registers, not [expr {$lanes + 1}]"
}
puts "post_gp: $settings settings registers fixed beside their ingress pins"

# Stitch the scan chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Keep port nets that meet a partition pin as plain wires, once the chains are stitched and ahead of the placement's repair
# Without this the placement's repair buffered the slice's out_valid on its way to the L2 port, and with no rows beside
# the slices its buffers stood in the band, 160 um above both the pin and the port (-346 ps at out3_valid in top route
# run 13). The tree stage splits off the top's own loads on such nets (post_cts.tcl).
# The clock port's net is left to the tree stage, which takes the partition pins off it (pre_cts.tcl). The scan
# ports stand on the east edge, up to 500 um from the slices' scan pins, so their nets are left to the repair
# (unbuffered, slice 0's chains missed setup by up to 1,315 ps in func mode on top route run 13's second tree).
set kept 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk pclk}} {
    continue
  }
  if {[string match "scan_in*" [[lindex [$net getBTerms] 0] getName]] || [string match "scan_out*" [[lindex [$net getBTerms] 0] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $net setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "post_gp: $kept port nets to partition pins kept unbuffered"
