# Partition views for one corner

# Read one corner only, since with both loaded the fast view takes the slow clock-to-output and hides hold at the top
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Take the extracted parasitics of the routed block, or estimate them on a block that is not routed yet
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints without the input driver, which write_timing_model would add to every arc
set ::clock_tree_built 1
set ::env(VIEW_SDC) 1
source $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model and the abstract
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views: $::env(VIEW_LIB)"
