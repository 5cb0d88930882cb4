# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# The router's database, or with ECO_SOURCE a repaired one for a second round, with ECO_SOURCE_DRC its router report
set source_odb [expr {[env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "5_3_fillcell.odb"}]
set source_drc [expr {[env_var_exists_and_non_empty ECO_SOURCE_DRC] ? $::env(ECO_SOURCE_DRC) : "5_route_drc.rpt"}]
load_design $source_odb 5_route.sdc
set_propagated_clock [all_clocks]

# Read the level's constraints again, so that the repair works to the budgets they give now
# The stage's SDC holds the budgets of the level's own build, and a rebudget changes only the committed file.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Rename cells that share a net's name, as the final stage does, since the SPEF reader takes that net's nodes for pins
source [file join [file dirname [info script]] pre_final.tcl]

set routed_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set repaired_spef $::env(RESULTS_DIR)/5_4_eco.spef
set step_start [clock seconds]

proc progress { message } {
  set now [clock seconds]
  puts "eco: $message ([expr {$now - $::step_start}] s)"
  set ::step_start $now
}

proc read_routed { spef } {
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc report_slack { label } {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "eco: %s %s setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $label $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "eco: $label [sta::max_slew_violation_count] pins over their slew limit"
}

proc count_markers { report } {
  if { ![file exists $report] } {
    utl::error FLW 930 "eco: no router report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# List each net's pins with the identity, master, place and orientation of their cells
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [$inst getId] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc port_shapes { block } {
  set shapes [list [[$block getDieArea] ll] [[$block getDieArea] ur]]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Extract the routed design in a session of its own
# Extraction reorders the wires, and the detailed router then reads pins on untouched nets as open (DRT-0206).
if { [env_var_equals ECO_STEP extract] } {
  extract $routed_spef
  progress "extracted"
  exit
}

# Measure the routed design
read_routed $routed_spef
report_slack "routed"
set markers_before [count_markers $::env(REPORTS_DIR)/$source_drc]
puts "eco: routed $markers_before router violations"
progress "timed"

# Note every cell, net and port before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]
set ports_before [port_shapes $block]

# Mark the clock tree, whose cells keep their place even when resized
set clock_cells [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
puts "eco: [dict size $clock_cells] clock tree cells held in place"

remove_fillers

# Track every change in the global router from here on
# Started after the repair, the incremental route saw no pin move on any net, so it gave the nets that the repair
# created no guides (38 of them were left without wires in the ingress). The repair keeps its buffers, since the
# router stops with GRT-0703 where the resizer merges two nets.
global_route -start_incremental
progress "global router tracking changes"

# Shorten a delay chain: ECO_CHAIN is a name pattern, how many of its buffers to take out from the chain's start,
# how many of the next to give another master of the same footprint, and that master
# At the top the chain is the ingress's clock delay, which post_cts.tcl built to TOP_INGRESS_LEAD_PS. A buffer taken
# out joins its loads to its input net. An RVT BUFx12 adds about 6.6 ps at SS but only 2.4 ps at FF over the LVT one,
# which moves the ingress's clock pin at FF against SS.
if { [env_var_exists_and_non_empty ECO_CHAIN] } {
  lassign $::env(ECO_CHAIN) pattern remove swap master_name
  set members {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend members $inst
    }
  }
  # Order the chain from its start: each member's input is driven by the one before it
  set next_of [dict create]
  set has_previous [dict create]
  foreach inst $members {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { $load in $members && [[$iterm getMTerm] getName] eq "A" } {
        dict set next_of [$inst getName] $load
        dict set has_previous [$load getName] 1
      }
    }
  }
  set starts [lmap inst $members {expr {[dict exists $has_previous [$inst getName]] ? [continue] : $inst}}]
  if { [llength $starts] != 1 } {
    utl::error FLW 937 "eco: $pattern gives [llength $members] cells in [llength $starts] chains, not one"
  }
  set chain [lindex $starts 0]
  while { [dict exists $next_of [[lindex $chain end] getName]] } {
    lappend chain [dict get $next_of [[lindex $chain end] getName]]
  }
  if { [llength $chain] != [llength $members] || [llength $chain] < $remove + $swap } {
    utl::error FLW 938 "eco: the chain $pattern has [llength $chain] of [llength $members] cells, too few for $remove and $swap"
  }
  puts "eco: chain $pattern of [llength $chain] buffers"
  foreach inst [lrange $chain 0 [expr {$remove - 1}]] {
    set name [$inst getName]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    if { [llength [$out_net getBTerms]] > 0 } {
      utl::error FLW 939 "eco: $name drives a port"
    }
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    puts "eco: removed $name, [llength $loads] loads now on [$in_net getName]"
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $swap > 0 && $master eq "NULL" } {
    utl::error FLW 940 "eco: no master $master_name"
  }
  foreach inst [lrange $chain $remove [expr {$remove + $swap - 1}]] {
    $inst swapMaster $master
    puts "eco: [$inst getName] is now $master_name"
  }
}

# Delay the listed clock buffers: ECO_CLOCK_DELAY gives pairs of a clock buffer and a delay master, which goes in
# front of the buffer's input, next to it. A buffer given as register:NAME is the one that clocks that register,
# whose name is written without the database's escapes and with or without its cell suffix, since the tree's
# buffer names change with every placement.
# At the ingress the free-running leaf of the east port's arrival registers clocks them about 55 ps before the
# gated entry registers that set the budgets' mean arrival, so the cluster flits through the address hash and the
# strip's length reach them late (ingress_whole11, runs/partition_eco.rst). The delay moves setup slack from the
# paths that these registers launch, which the repair then takes up, to the paths that they capture.
set delayed_clock_buffers {}
if { [env_var_exists_and_non_empty ECO_CLOCK_DELAY] } {
  foreach {name master_name} $::env(ECO_CLOCK_DELAY) {
    if { [string match register:* $name] } {
      set register [string range $name 9 end]
      set found {}
      foreach candidate [$block getInsts] {
        set plain [string map {\\ ""} [$candidate getName]]
        if { $plain eq $register || [string first "${register}\$" $plain] == 0 } {
          lappend found $candidate
        }
      }
      if { [llength $found] != 1 || [[lindex $found 0] findITerm CLK] eq "NULL" } {
        utl::error FLW 946 "eco: $name gives [llength $found] registers, not one"
      }
      set name NULL
      foreach iterm [[[[lindex $found 0] findITerm CLK] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set name [[$iterm getInst] getName]
        }
      }
      puts "eco: $register is clocked by $name"
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 942 "eco: no clock buffer $name"
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      utl::error FLW 943 "eco: $name/A is not on a clock net"
    }
    set master [get_lib_cells $master_name]
    if { [llength $master] == 0 } {
      utl::error FLW 944 "eco: no cell $master_name"
    }
    lassign [$inst getLocation] x y
    unset_dont_use $master
    insert_buffer -buffer_cell $master_name -net [$net getName] -load_pins [list $name/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${name}_delay -net_name ${name}_delay_net
    set_dont_use $master
    # The command may add a number to the names that it is given, so the new cell is found as the buffer's driver
    set new_net [[$inst findITerm A] getNet]
    set delay_inst NULL
    foreach iterm [$new_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set delay_inst [$iterm getInst]
      }
    }
    if { $delay_inst eq "NULL" || [[$delay_inst getMaster] getName] ne $master_name } {
      utl::error FLW 945 "eco: no $master_name drives $name/A after the insertion"
    }
    $new_net setSigType CLOCK
    lappend delayed_clock_buffers [$delay_inst getName]
    puts "eco: [$delay_inst getName] ($master_name) in front of $name, on [$new_net getName]"
  }
}

# Buffer long clock wires
# At the top the reset synchronizers, accept registers, settings registers and station valids stand beside their
# pins, up to 103 um from their leaf buffer, whose routed wire gave them up to 207 ps of clock slew at TT against the
# limit of 60 ps (72 pins on top route run 22, runs/top_route.rst). The estimate of the same nets had 48 pins over, and none after buffers
# every 60 um.
# The nets that ECO_CLOCK_WIRE_SKIP names are left alone: at the top the partitions' clock chains, whose buffers the
# tree stage placed to balance each partition's insertion delay. A buffer there put slice 0 about 50 to 100 ps later
# than the other slices (flat timing build/flat24). repair_clock_nets stops on a dont_touch net (RSZ-3006), so the
# buffers that it puts on those nets, and on the nets that it splits from them, are taken out again.
if { [env_var_exists_and_non_empty ECO_CLOCK_WIRE_LENGTH] } {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(ECO_CLOCK_WIRE_LENGTH)
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" } {
      lappend added $inst
    }
  }
  set skipped_nets {}
  if { [env_var_exists_and_non_empty ECO_CLOCK_WIRE_SKIP] } {
    foreach net [$block getNets] {
      foreach pattern $::env(ECO_CLOCK_WIRE_SKIP) {
        if { [string match $pattern [$net getName]] } {
          lappend skipped_nets [$net getName]
          break
        }
      }
    }
  }
  set taken_out {}
  set grown 1
  while { $grown } {
    set grown 0
    foreach inst $added {
      set input [[$inst findITerm A] getNet]
      if { $input ne "NULL" && [$input getName] in $skipped_nets && [$inst getName] ni $taken_out } {
        lappend taken_out [$inst getName]
        lappend skipped_nets [[[$inst findITerm Y] getNet] getName]
        set grown 1
      }
    }
  }
  if { [llength $taken_out] > 0 } {
    remove_buffers {*}$taken_out
  }
  puts "eco: [llength $added] long-wire clock buffers, [llength $taken_out] taken out of the nets that ECO_CLOCK_WIRE_SKIP names"
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      [$output getNet] setSigType CLOCK
    }
  }
}

# Estimate changed nets from the placement and keep the extracted wires for the rest
# repair_timing switches a routed design to routed parasitics, whose buffering then reads the router's guides
# and stops with RSZ-0074. The placement source is kept by hiding the routes from it during the repair.
estimate_parasitics -placement
read_routed $routed_spef
rename design_is_routed design_is_routed_saved
proc design_is_routed { args } {
  return 0
}

# Move the listed clock buffers toward their registers and size them up
# Their registers' clock pins miss the clock slew limit at TT, where the routed wire, not the driver, sets the
# slew. Each buffer goes 60% of the way to its registers' centre, which keeps the gate's own wire short too.
set moved_clock_buffers {}
if { [env_var_exists_and_non_empty ECO_CLOCK_BUFFERS] } {
  foreach name $::env(ECO_CLOCK_BUFFERS) {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 935 "eco: no clock buffer $name"
    }
    set output [$inst findITerm Y]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm getInst] eq $inst } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    lassign [$output getAvgXY] found driver_x driver_y
    lassign [$inst getLocation] x y
    set x [expr {int($x + 0.6 * ($sum_x / $sinks - $driver_x))}]
    set y [expr {int($y + 0.6 * ($sum_y / $sinks - $driver_y))}]
    $inst setLocation $x $y
    $inst swapMaster [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER_MASTER)]
    lappend moved_clock_buffers $name
    puts "eco: $name to [$inst getLocation] as $::env(ECO_CLOCK_BUFFER_MASTER), $sinks registers"
  }
  estimate_parasitics -placement
  read_routed $routed_spef
}

# Repair slew, then setup, then hold
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
progress "slew repaired"
# The margin covers the repaired nets' routed wires, which are slower than the placement estimate that the repair
# reads: in the second ECO the slice went from -23.1 ps repaired to -50.1 ps routed, and the ingress from +0.2 ps to
# -28.8 ps (runs/partition_eco.rst).
# Pin swaps are left out, since one re-estimated both nets from the placement and took the worst path from
# -22 to -42 ps, which the later passes never recovered. The iteration cap bounds the passes on the TNS tail.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(ECO_SETUP_ITERATIONS) \
  -skip_pin_swap -skip_buffer_removal -verbose
progress "setup repaired"
# Take the listed inputs' hold budget down to the scan shift mode's zero
# The flow reads only the functional constraints, whose 20 ps hold budget on these inputs hid a 4.5 ps hold miss
# at FF in shift mode. This only tightens the hold check.
if { [env_var_exists_and_non_empty ECO_HOLD_ZERO_INPUTS] } {
  set stream [open $::env(RESULTS_DIR)/5_route.sdc]
  set constraints [read $stream]
  close $stream
  set tightened 0
  foreach line [split $constraints "\n"] {
    if { ![regexp {^set_input_delay (\S+) (.* -min -add_delay .*)\[get_ports \{(\S+)\}\]$} $line -> delay options port] } {
      continue
    }
    foreach pattern $::env(ECO_HOLD_ZERO_INPUTS) {
      if { [string match $pattern $port] && $delay > 0 } {
        eval set_input_delay 0 $options \[get_ports \{$port\}\]
        incr tightened
        break
      }
    }
  }
  puts "eco: $tightened inputs get no hold budget"
  report_checks -path_delay min -from [get_ports $::env(ECO_HOLD_ZERO_INPUTS)] -format end
}

# Cap the hold passes too, since hold into the SRAMs' write words gained little after the first few hundred
# buffers and every buffer adds nets to the detailed route.
# ECO_HOLD=0 leaves hold alone: at the ingress, hold buffers on the cluster inputs made 4,467 nets to route again in
# ECO 4, which left 263 router violations in the strip (runs/partition_eco.rst).
# The level's HOLD_DELAY_CELLS join the hold repair only. At the top, with BUFx2 alone the repair left the broadcast into
# the stations at -41.4 ps at FF after 954 buffers, with 667 ps of setup to spare on those paths; a trial with the
# delay cells on the ECO's result took that miss away with 706 more.
if { ![env_var_equals ECO_HOLD 0] } {
  if { [env_var_exists_and_non_empty HOLD_DELAY_CELLS] } {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  # Leave the listed inputs' hold to the budget split, and repair only the paths inside
  # At the slice, the landing flits miss their budget minimum on nearly every bit, and a repair of all of them
  # stopped at the cap of 10% more cells (2,097 buffers), leaving hold into the SRAMs' write words unrepaired. Their
  # minimum input delay is raised for this repair only; the constraints are read again after it.
  if { [env_var_exists_and_non_empty ECO_HOLD_SKIP_INPUTS] } {
    set skipped [get_ports $::env(ECO_HOLD_SKIP_INPUTS)]
    if { [llength $skipped] == 0 } {
      utl::error FLW 941 "eco: ECO_HOLD_SKIP_INPUTS matches no port"
    }
    unset_input_delay -min $skipped
    set_input_delay -min 1000 -clock [get_clocks clk] $skipped
    puts "eco: hold of [llength $skipped] inputs left out of the repair"
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(ECO_HOLD_ITERATIONS) \
    -max_buffer_percent 10 -verbose
  if { [env_var_exists_and_non_empty HOLD_DELAY_CELLS] } {
    set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  if { [env_var_exists_and_non_empty ECO_HOLD_SKIP_INPUTS] } {
    source $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  progress "hold repaired"
} else {
  puts "eco: hold not repaired (ECO_HOLD=0)"
}

# Repair slew again on the drivers that the hold buffers load
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
progress "slew repaired after hold"

rename design_is_routed {}
rename design_is_routed_saved design_is_routed
report_slack "estimated"

# Legalize only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set name [$inst getName]
  set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  if { $unchanged || ([dict exists $clock_cells $name] && $name ni $moved_clock_buffers) } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "legalized with [llength $held] cells held"

# Take the wires off every net whose pins changed or moved
set touched {}
dict for {name pins} [net_pins $block] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
puts "eco: [llength $touched] nets to route again"

# Route the changed nets globally
# Congestion is allowed, since the detailed router works around the routed wires in any case.
global_route -end_incremental -allow_congestion
progress "global route"

# Check that every changed net has guides
set unguided {}
foreach name $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided $name
  }
}
puts "eco: [llength $unguided] of [llength $touched] changed nets have no guides"
if { [llength $unguided] > 0 } {
  puts "eco: no guides on [lrange $unguided 0 19]"
  utl::error FLW 936 "eco: [llength $unguided] changed nets have no guides after the global route"
}

# Guide the nets that the global router led round a detour over their pins' box, on every layer up to the top
# routing layer, and route them again, with the nets that the source route left in its violations
# In a congested band the incremental route sends a net far round it. After the slice's first ECO (slice_whole13) 46
# nets whose pins lay 10 to 28 um apart had 20 to 33 fF of wire, all in the band of landing registers below the
# north edge; one was a hold buffer's output on the worst setup path (-385.5 ps, 31.8 fF over 17 um), whose guides
# ran 30 um west of both its pins. ECO_DETOUR_UM is how far the guides' box may reach beyond the pins' box, summed
# over its width and height; empty leaves the guides as the global router made them. A net that the repair left as
# it was is routed again only if its routed wire holds more than 0.25 fF per um of its pins' box plus 8 fF (a
# direct wire holds about 0.2 fF per um), since the detailed router often routes straight despite a guide's detour.
# ECO_REROUTE_MARKED = 1 alone routes the nets in the source route's violations again, on their own guides.
if { [env_var_exists_and_non_empty ECO_DETOUR_UM] || [env_var_equals ECO_REROUTE_MARKED 1] } {
  set detour_on [env_var_exists_and_non_empty ECO_DETOUR_UM]
  set touched_set [dict create]
  foreach name $touched {
    dict set touched_set $name 1
  }
  set scene [sta::cmd_scene]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set guide_layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= 1 && $level <= $top_level } {
      lappend guide_layers $layer
    }
  }
  set die [$block getDieArea]
  set margin [expr {round($::env(ECO_DETOUR_MARGIN_UM) * $dbu)}]
  set allowed [expr {$detour_on ? round($::env(ECO_DETOUR_UM) * $dbu) : 0}]

  # The nets in the source route's violations
  set marked [dict create]
  set stream [open $::env(REPORTS_DIR)/$source_drc]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    dict set marked $name 1
  }
  close $stream

  set detoured {}
  set rerouted {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getTermCount] < 2 } {
      continue
    }
    set guides [$net getGuides]
    if { [llength $guides] == 0 } {
      continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      lappend pin_boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        lappend pin_boxes [$pin getBBox]
      }
    }
    set px0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box xMin}]]
    set py0 [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box yMin}]]
    set px1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box xMax}]]
    set py1 [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box yMax}]]
    set gx0 [tcl::mathfunc::min {*}[lmap guide $guides {[$guide getBox] xMin}]]
    set gy0 [tcl::mathfunc::min {*}[lmap guide $guides {[$guide getBox] yMin}]]
    set gx1 [tcl::mathfunc::max {*}[lmap guide $guides {[$guide getBox] xMax}]]
    set gy1 [tcl::mathfunc::max {*}[lmap guide $guides {[$guide getBox] yMax}]]
    set reach [expr {($gx1 - $gx0 + $gy1 - $gy0) - ($px1 - $px0 + $py1 - $py0)}]
    set name [$net getName]
    set long_wire 1
    if { $detour_on && ![dict exists $touched_set $name] } {
      set sta_net [sta::find_net $name]
      set hpwl [expr {($px1 - $px0 + $py1 - $py0) / double($dbu)}]
      set long_wire [expr {$sta_net ne "NULL" && [$sta_net capacitance $scene max] * 1e15 > 0.25 * $hpwl + 8}]
    }
    if { $detour_on && $reach > $allowed && $long_wire } {
      $net clearGuides
      set box [odb::Rect]
      $box init [expr {max([$die xMin], $px0 - $margin)}] [expr {max([$die yMin], $py0 - $margin)}] \
        [expr {min([$die xMax], $px1 + $margin)}] [expr {min([$die yMax], $py1 + $margin)}]
      foreach layer $guide_layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      lappend detoured $name
    } elseif { ![dict exists $marked $name] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
    if { $name ni $touched } {
      lappend touched $name
    }
  }
  puts "eco: [llength $detoured] nets guided over their pins' box instead of a detour: [lrange $detoured 0 19]"
  puts "eco: [llength $rerouted] nets routed again, with [dict size $marked] in the source route's violations"
  progress "detours guided"
}

# Take the non-default rules off the routed nets
# The ingress ECO's router crashed in writing its wires back (signal 11 in dbWireEncoder::newPath) after its passes
# had cleared every violation, on a database whose clock trunk carries the level's own rule. With the rule taken off,
# the same route ended without a crash. The trunk's wires keep their double spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: $ndr_nets nets back to default spacing"

# Route in detail with a fixed pass count
# A pin that loses its access points next to a new cell stops the router with DRT-1231, on a net that was not
# touched. That net loses its wires too, and the router starts again.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_log $::env(LOG_DIR)/5_4_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  set route [list detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1]
  if { ![catch { tee -file $route_log $route } message] } {
    break
  }
  set stream [open $route_log]
  set found [regexp {Pin (\S+) does not have access point} [read $stream] -> pin_name]
  close $stream
  if { $attempt >= 3 || !$found } {
    utl::error FLW 931 "eco: detailed route failed: $message"
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 932 "eco: no net on $pin_name"
  }
  set net [$iterm getNet]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched [$net getName]
  puts "eco: $pin_name lost its access, so [$net getName] is routed again"
}
set markers_after [count_markers $drc_report]
progress "detailed route"

# Check that every net has wires again
set missing {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL" } {
    set pins [lmap iterm [$net getITerms] {list [$iterm getName] [lrange [$iterm getAvgXY] 1 2]}]
    puts "eco: $name has no wires after the detailed route, pins $pins"
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 934 "eco: [llength $missing] nets have no wires after the detailed route"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Hold the ports and outline to the abstract
if { [port_shapes $block] ne $ports_before } {
  utl::error FLW 933 "eco: the ports or outline changed"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Measure the repaired design
extract $repaired_spef
read_routed $repaired_spef
report_slack "repaired"
puts "eco: router violations $markers_before before, $markers_after after"
progress "extracted and timed"
