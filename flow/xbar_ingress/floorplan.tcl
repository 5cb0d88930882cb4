# Ingress floorplan

# Swap in the scan flops before any region takes their instances
source [file join [file dirname [info script]] .. common scan_replace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ports [llength [get_ports in*_credit]]
set section [expr {double([$core dx]) / $ports}]

# Keep each port's queue, hash and credit logic and its broadcast lane under its own pins
# The cluster inputs arrive at half the period, so the hash and the queue must sit next to them. Left
# alone, the placer draws the request registers toward the arbiters at the centre.
for {set port 0} {$port < $ports} {incr port} {
  set region [odb::dbRegion_create $block "port$port"]
  set x0 [expr {round([$core xMin] + $port * $section)}]
  set x1 [expr {round([$core xMin] + ($port + 1) * $section)}]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_port\\\[$port\\\].*" $name] || [string match "u_broadcast.g_lane\\\[$port\\\].*" $name]} {
      $region addInst $inst
      incr members
    }
  }
  puts "floorplan: port $port, $members instances in x [format %.1f [expr {$x0 / double($dbu)}]] to [format %.1f [expr {$x1 / double($dbu)}]]"
}
