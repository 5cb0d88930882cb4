# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set row_height 0.27
set gap 1.08
set keepout [expr {$::env(MACRO_ROWS_HALO_X)}]

# Find the data and header macros in bank order
set data_macros {}
set header_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      lappend data_macros [$inst getName]
    }
    fakeram7_64x28 {
      lappend header_macros [$inst getName]
    }
  }
}
set data_macros [lsort -dictionary $data_macros]
set header_macros [lsort -dictionary $header_macros]
set banks [llength $data_macros]
if {$banks == 0 || $banks != [llength $header_macros]} {
  utl::error FLW 910 "Floorplan: found $banks data and [llength $header_macros] header macros."
}
set data_width [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]

# Split the banks into a west and an east column
set west_banks [expr {($banks + 1) / 2}]
set columns [list \
  west [lrange $data_macros 0 [expr {$west_banks - 1}]] [lrange $header_macros 0 [expr {$west_banks - 1}]] \
  east [lrange $data_macros $west_banks end] [lrange $header_macros $west_banks end]]

# Stack each column from the south edge: the lower data macro, the header macros, then the upper data macros
# All pins are on the macros' west edge in R0, so the west column is mirrored to face the channel.
foreach {side data headers} $columns {
  if {$side eq "west"} {
    set pin_edge [expr {$core_west + $data_width}]
    set orientation MY
  } else {
    set pin_edge [expr {$core_east - $data_width}]
    set orientation R0
  }
  set y $core_south
  foreach name [concat [lrange $data 0 0] $headers [lrange $data 1 end]] {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "west"} {
      set x [expr {$pin_edge - $width}]
    } else {
      set x $pin_edge
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {ceil(($y + $height + $gap - $core_south) / $row_height) * $row_height + $core_south}]
  }
}

# Cut the rows around the macros
# Rows left in the pockets between the header macros and the die edge are dropped, since only M5 and M6 reach
# them. A blockage would not do, because the detailed placer rejects the taps that land under it.
cut_rows -halo_width_x $keepout -halo_width_y $keepout
set pockets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < ($core_west + $core_east) / 2.0} {
    lappend pockets [list [$core xMin] [$box xMin]]
  } else {
    lappend pockets [list [$box xMax] [$core xMax]]
  }
}
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach pocket $pockets {
    lassign $pocket west east
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
puts "Floorplan: dropped $dropped rows beside the header macros"

# Report the placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Floorplan: %-40s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
