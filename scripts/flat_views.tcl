# Netlist and estimated parasitics of a placed level

foreach name {VIEW_ODB VIEW_LIBERTY VIEW_NETLIST VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_views: FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(VIEW_ODB) $::env(VIEW_LIBERTY)] {
  if {![file readable $path]} {
    puts "flat_views: FAIL missing $path"
    exit 1
  }
}

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)

# Estimate the wires from placement with the platform's layer values
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)

# Leave the physical cells out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)
puts "flat_views: wrote $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
