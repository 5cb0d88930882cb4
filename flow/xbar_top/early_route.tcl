# Early global route of the top

set results $::env(EARLY_RESULTS)
set reports $::env(EARLY_REPORTS)
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route signals up to M8 with the platform's track adjustment, or EARLY_ADJUSTMENTS, leaving M9 to the supply
# Take the rounds of rip-up from EARLY_ITERATIONS, 10 by default, since an overflowing run can spin for an hour.
set adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25 M8 0.25}
if {[info exists ::env(EARLY_ADJUSTMENTS)]} {
  set adjustments $::env(EARLY_ADJUSTMENTS)
}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-M8 -clock M4-M8
set iterations [expr {[info exists ::env(EARLY_ITERATIONS)] ? $::env(EARLY_ITERATIONS) : 10}]
global_route -congestion_report_file $reports/early_congestion.rpt -congestion_iterations $iterations -allow_congestion -verbose
write_db $results/5_0_early_grt.odb

# Save the congestion map
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 2400 $reports/early_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 2400 $reports/early_route.png
puts "early route: pictures in $reports"

source [file join [file dirname [info script]] early_cut.tcl]
exit
