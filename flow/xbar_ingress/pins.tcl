# Ingress pin placement

# The flow sources this file inside a procedure, so the edges are declared global for the procedures below
global die_x0 die_y0 die_x1 die_y1 section

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set ports [llength [get_ports in*_credit]]
set flit_bits [llength [get_ports {in0_flit[*]}]]
set slices [llength [get_ports {bcast_wake[*]}]]
set section [expr {($die_x1 - $die_x0) / $ports}]

# Put a list of pins along the north or south edge, west to east, on alternate vertical layers
proc place_edge_row {names edge x_start step} {
  global die_y0 die_y1
  set tracks {M3 {0.009 0.036} M5 {0.012 0.048}}
  set y [expr {$edge eq "north" ? $die_y1 : $die_y0}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    lassign [dict get $tracks $layer] offset pitch
    set x [expr {$x_start + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [expr {$layer eq "M3" ? 0.018 : 0.024}] 0.4] -force_to_die_boundary
    incr index
  }
}

# Centre a row of pins in one port section
proc section_start {port count step} {
  global die_x0 section
  return [expr {$die_x0 + ($port + 0.5) * $section - 0.5 * ($count - 1) * $step}]
}

set step 0.144

# Place the cluster ports on the north edge, port 0 at the west end
for {set port 0} {$port < $ports} {incr port} {
  set names [list in${port}_valid]
  for {set bit 0} {$bit < $flit_bits} {incr bit} {
    lappend names "in${port}_flit\[$bit\]"
  }
  lappend names in${port}_credit
  place_edge_row $names north [section_start $port [llength $names] $step] $step
  puts "pins: port $port, [llength $names] on the north edge"
}

# Place each lane's broadcast outputs, accept pulse and enable on the south edge under its port
for {set port 0} {$port < $ports} {incr port} {
  set names {}
  for {set bit 0} {$bit < $flit_bits} {incr bit} {
    lappend names "bcast_flit\[[expr {$port * $flit_bits + $bit}]\]"
  }
  for {set slice 0} {$slice < $slices} {incr slice} {
    lappend names "bcast_valid\[[expr {$port * $slices + $slice}]\]"
  }
  lappend names "accept\[$port\]" "port_enable\[$port\]"
  place_edge_row $names south [section_start $port [llength $names] $step] $step
  puts "pins: lane $port, [llength $names] on the south edge"
}

# Put clock, reset, settings, slice credits and wake at the centre, facing the tree and the credit station
# settings_valid reaches every port, so it enters halfway along the strip.
set names {clk rst_n settings_valid}
for {set slice 0} {$slice < $slices} {incr slice} {
  lappend names "slice_credit\[$slice\]" "bcast_wake\[$slice\]"
}
place_edge_row $names south [expr {0.5 * ($die_x0 + $die_x1) - 0.5 * ([llength $names] - 1) * 0.288}] 0.288

# Place scan on the east edge on M4, toward the top scan ports
set names {scan_en}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  lappend names [get_name $port]
}
set pitch 0.048
set spacing [expr {5 * $pitch}]
set y [expr {0.5 * ($die_y0 + $die_y1) - 0.5 * ([llength $names] - 1) * $spacing}]
foreach name [lsort -dictionary $names] {
  set y_track [expr {0.012 + round(($y - 0.012) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y_track] -pin_size {0.4 0.024} \
    -force_to_die_boundary
  set y [expr {$y + $spacing}]
}
puts "pins: [llength $names] scan pins on the east edge"
