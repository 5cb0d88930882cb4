# Slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the lanes, the flit bits and the data bits
set lanes 0
set flit_bits 0
foreach port [$block getBTerms] {
  if {[string match {land_valid*} [$port getName]]} {
    incr lanes
  }
  if {[string match {land_flit*} [$port getName]]} {
    incr flit_bits
  }
}
set flit_width [expr {$flit_bits / $lanes}]
set data_width 0
foreach pin [[[ord::get_db] findMaster fakeram7_64x256] getMTerms] {
  if {[string match {wd_in*} [$pin getName]]} {
    incr data_width
  }
}

# Sort the lane bits into the west data half, the header and the east data half
set west_data {}
set header {}
set east_data {}
for {set bit 0} {$bit < $flit_width} {incr bit} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set name "land_flit\[[expr {$lane * $flit_width + $bit}]\]"
    if {$bit < $data_width / 2} {
      lappend west_data $name
    } elseif {$bit < $data_width} {
      lappend east_data $name
    } else {
      lappend header $name
    }
  }
}

# Put the header bits and the control pins in the middle, above bank select and the channel
set control {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(land_valid|wake|clk|rst_n|credit_return|scan_)} $name]} {
    lappend control $name
  }
}
set middle [concat $header [lsort -dictionary $control]]

# Share the north edge in proportion to the pin counts
# The pin placer then puts each pin above its landing register. An ordered group would have to fit on one layer
# (PPL-0093), and one for the whole edge is packed from its west end.
set die [$block getDieArea]
set west_edge [expr {[$die xMin] / double($dbu)}]
set width [expr {[$die dx] / double($dbu)}]
set total [expr {[llength $west_data] + [llength $middle] + [llength $east_data]}]
set start $west_edge
foreach part [list $west_data $middle $east_data] {
  set end [expr {$start + $width * [llength $part] / $total}]
  set_io_pin_constraint -region top:[format "%.2f-%.2f" $start $end] -pin_names $part
  set start $end
}

# Find the channel between the macro columns
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set channel_west [expr {[$die xMin] / double($dbu)}]
set channel_east [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $centre} {
    set channel_west [expr {max($channel_west, [$box xMax] / double($dbu))}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin] / double($dbu))}]
  }
}

# Put the drain outputs and the L2 credit across the channel's south end
# The placer orders them by the drain register, because an ordered group this dense fails there (PPL-0107).
set drain {}
foreach port [$block getBTerms] {
  if {[regexp {^out_} [$port getName]]} {
    lappend drain [$port getName]
  }
}
set span [format "%.2f-%.2f" [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]]
set_io_pin_constraint -region bottom:$span -pin_names $drain
