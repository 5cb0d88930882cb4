# Slice global route

# Let the incremental routes end with congestion
# After the flow's repair at global route, the incremental route that follows it stopped the stage at GRT-0116,
# although the main route had left no overflow. The detailed router clears what few gcells are left.
if {[info commands ::xbar_stock_global_route] eq ""} {
  rename ::global_route ::xbar_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::xbar_stock_global_route {*}$args]
  }
}

# Route the design again where the antenna repair leaves no routes
# On a route that ended with congestion, repair_antennas found no violation but left the router without routes, so
# that the flow's estimate_parasitics -global_routing stopped with EST-0005.
if {[info commands ::xbar_stock_repair_antennas] eq ""} {
  rename ::repair_antennas ::xbar_stock_repair_antennas
  proc ::repair_antennas {args} {
    uplevel 1 [list ::xbar_stock_repair_antennas {*}$args]
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "pre_grt: no routes after the antenna repair ($message), routing the design again"
      ::xbar_stock_global_route -allow_congestion -congestion_iterations 30
    }
  }
}
