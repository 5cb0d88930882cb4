# Standard-cell power of one run

# Read the inputs
foreach name {POWER_ODB POWER_SDC POWER_ACTIVITY POWER_PERIOD_NS POWER_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power: FAIL $name is not set"
    exit 1
  }
}
set run $::env(POWER_RUN)
set parasitics ""
if {[info exists ::env(POWER_SPEF)]} {
  set parasitics $::env(POWER_SPEF)
}
foreach path [list $::env(POWER_ODB) $::env(POWER_SDC) $::env(POWER_ACTIVITY) {*}$parasitics] {
  if {![file readable $path]} {
    puts "idle_power: FAIL missing $path"
    exit 1
  }
}

# Read the typical libraries
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob -nocomplain $liberty_dir/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*.lib*]
lappend libraries $liberty_dir/fakeram7_64x256.lib $liberty_dir/fakeram7_64x28.lib
foreach library [lsort $libraries] {
  read_liberty $library
}
read_db $::env(POWER_ODB)

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set clock [get_clocks clk]
if {[llength $clock] != 1} {
  puts "idle_power: FAIL no clock clk in $::env(POWER_SDC)"
  exit 1
}
set period_ns [expr {[get_property $clock period] / 1000.0}]
if {abs($period_ns - $::env(POWER_PERIOD_NS)) > 0.01 * $period_ns} {
  puts "idle_power: FAIL the run used $::env(POWER_PERIOD_NS) ns, the constraints give $period_ns ns"
  exit 1
}

# Take parasitics from the extraction, or estimate them from the placement
if {$parasitics ne ""} {
  read_spef $parasitics
  puts "idle_power: parasitics from $parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from the placement"
}

# Annotate the run's activity on every pin of each simulated net
set activity [open $::env(POWER_ACTIVITY)]
if {[gets $activity line] < 0 || ![regexp {^duration_ns ([0-9.]+)$} $line -> duration_ns] || $duration_ns <= 0} {
  puts "idle_power: FAIL no duration in $::env(POWER_ACTIVITY)"
  exit 1
}
set cycles [expr {$duration_ns / $period_ns}]
set missing 0
while {[gets $activity line] >= 0} {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]] \
      || ![string is double -strict [lindex $line 2]]} {
    puts "idle_power: FAIL unparsed line in $::env(POWER_ACTIVITY): $line"
    exit 1
  }
  lassign $line name toggles duty
  set per_cycle [expr {$toggles / $cycles}]
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity $per_cycle -duty $duty -clock $clock
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {$pins ne ""} {
    set_power_activity -pins $pins -activity $per_cycle -duty $duty -clock $clock
  }
}
close $activity

# Count the annotated pins
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    incr annotated $count
  }
}
if {$unannotated < 0} {
  puts "idle_power: FAIL unparsed annotation report: $annotation"
  exit 1
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "idle_power: %s activity on %d of %d pins (%.1f%%), %.0f cycles, %d nets not in the database" $run \
  $annotated [expr {$annotated + $unannotated}] $share $cycles $missing]
if {$share < 95.0} {
  puts "idle_power: FAIL less than 95% of the pins annotated"
  exit 1
}

# Split the power by group
# design_power gives internal, switching, leakage and total for the design, then by group in report order.
report_power
array set keys {}
set result [sta::design_power [sta::parse_scene keys]]
if {[llength $result] != 24} {
  puts "idle_power: FAIL design_power gave [llength $result] values"
  exit 1
}
set groups {}
foreach group {total sequential combinational clock macro pad} {
  dict set groups $group [expr {1000.0 * [lindex $result [expr {4 * [llength [dict keys $groups]] + 3}]]}]
}
set cells [expr {[dict get $groups total] - [dict get $groups macro] - [dict get $groups pad]}]
puts [format "idle_power: %s sequential %.4f mW, combinational %.4f mW, clock %.4f mW, macro %.4f mW" $run \
  [dict get $groups sequential] [dict get $groups combinational] [dict get $groups clock] [dict get $groups macro]]
puts [format "idle_power: %s standard cells %.4f mW" $run $cells]
