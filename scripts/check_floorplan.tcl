# Floorplan and scan check

# Targets by level
# Utilization is standard-cell plus macro area over core area. It may rise 6 points above the start on a placed
# database, for scan flops, taps, port buffers and repair.
set targets {
  xbar_slice {
    utilization 52
    top_layer M6
    keepout 2.0
    pin_layers {M3 M5}
    pin_sides {
      north {land_valid* land_flit* wake credit_return clk rst_n scan_*}
      south {out_valid out_flit* out_credit}
    }
  }
  xbar_ingress {
    utilization 58
    top_layer M5
    keepout 2.0
    pin_layers {M3 M5}
    pin_sides {
      north {in*_valid in*_flit* in*_credit}
      south {bcast_valid* bcast_flit* bcast_wake*}
    }
  }
}
set utilization_rise 6.0
set chain_limit 400

set passed 0
set failed 0

# Print one figure against its target and count it
proc judge {name value target ok} {
  global passed failed
  if {$ok} {
    incr passed
    set verdict PASS
  } else {
    incr failed
    set verdict FAIL
  }
  puts [format "%-4s %-34s %-26s target %s" $verdict $name $value $target]
}

# Read the inputs
foreach name {CHECK_DESIGN CHECK_ODB CHECK_CONFIG CHECK_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set design $::env(CHECK_DESIGN)
if {![dict exists $targets $design]} {
  puts "FAIL no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set chain_report [file join $::env(CHECK_REPORTS) scan_chains.rpt]
foreach path [list $::env(CHECK_ODB) $::env(CHECK_CONFIG) $chain_report] {
  if {![file readable $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}
puts "Check: $design, $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Read the flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# Check the placement is complete
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]

# Measure utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set start [dict get $target utilization]
judge "utilization" [format "%.1f%%" $utilization] "$start% to [expr {$start + $utilization_rise}]%" \
  [expr {$utilization >= $start - 0.5 && $utilization <= $start + $utilization_rise}]
puts [format "     cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

# Check the routing layers in the settings and on the pins
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
judge "MAX_ROUTING_LAYER" $setting $top_layer [expr {$setting eq $top_layer}]
set supply_layers {}
set signal_layers {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } else {
        dict set signal_layers $layer 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
judge "supply pin layers" [join $supply_layers ,] $top_layer [expr {$supply_layers eq [list $top_layer]}]
set high 0
foreach layer [dict keys $signal_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    set high 1
  }
}
judge "signal pin layers" [join [lsort [dict keys $signal_layers]] ,] "at most $top_layer" [expr {!$high}]

# Check the pin sides and layers
set die [$block getDieArea]
set pin_layers [dict get $target pin_layers]
dict for {side patterns} [dict get $target pin_sides] {
  set count 0
  set wrong 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      switch $side {
        north {
          set on_side [expr {[$box yMax] == [$die yMax]}]
        }
        south {
          set on_side [expr {[$box yMin] == [$die yMin]}]
        }
        east {
          set on_side [expr {[$box xMax] == [$die xMax]}]
        }
        west {
          set on_side [expr {[$box xMin] == [$die xMin]}]
        }
      }
      set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      if {!$on_side || $layer ni $pin_layers} {
        incr wrong
      }
    }
  }
  judge "pins off the $side edge or layers" "$wrong of $count" "0, on [join $pin_layers ,]" \
    [expr {$count > 0 && $wrong == 0}]
}

# Check the macros face the channel, mirrored and upright
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set turned 0
foreach inst $macros {
  set box [$inst getBBox]
  set pins [$inst findITerm clk]
  set pin_x [expr {([[$pins getBBox] xMin] + [[$pins getBBox] xMax]) / 2.0}]
  set inward [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? [$box xMax] : [$box xMin]}]
  if {abs($pin_x - $inward) > $dbu || [$inst getOrient] ni {R0 MY}} {
    incr turned
    puts "     [$inst getName] is [$inst getOrient] with its pins away from the channel"
  }
}
judge "macros not facing the channel" "$turned of [llength $macros]" 0 [expr {$turned == 0}]

# Check each macro lies inside the core, on the placement grid and clear of the others
set core [$block getCoreArea]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set reason ""
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    set reason "is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set reason "lies outside the core"
  } elseif {[$box xMin] % [[ord::get_db_tech] getManufacturingGrid] != 0 || [$box yMin] % [[ord::get_db_tech] getManufacturingGrid] != 0} {
    set reason "is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || $reason ne ""} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set reason "overlaps [$other getName]"
    }
  }
  if {$reason ne ""} {
    incr illegal
    puts "     [$inst getName] $reason"
  }
}
judge "illegal macros" "$illegal of [llength $macros]" 0 [expr {$illegal == 0}]

# Check every supply pin of every instance is on a supply net
set loose 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      incr loose
      if {$loose <= 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
judge "unconnected supply pins" "$loose of $supply_pins" 0 [expr {$supply_pins > 0 && $loose == 0}]

# Measure the keep-out between macros and cells
set nearest 1e9
foreach macro $macros {
  set macro_box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$macro_box xMin] - [$box xMax], [$box xMin] - [$macro_box xMax], 0)}]
    set dy [expr {max([$macro_box yMin] - [$box yMax], [$box yMin] - [$macro_box yMax], 0)}]
    set nearest [expr {min($nearest, max($dx, $dy) / double($dbu))}]
  }
}
set keepout [dict get $target keepout]
if {[llength $macros] > 0} {
  judge "cell nearest a macro" [format "%.2f um" $nearest] "at least $keepout um" [expr {$nearest >= $keepout - 0.001}]
}

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_loads {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Trace the chains from the scan inputs
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set broken 0
set inputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in(\[\d+\])?$} [$port getName]]} {
    lappend inputs [$port getName]
  }
}
foreach name [lsort -dictionary $inputs] {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  set expected [string map {scan_in scan_out} [$port getName]]
  if {$end ne $expected} {
    incr broken
    puts "     [$port getName] does not reach $expected after $length flops"
  }
  lappend lengths $length
}
set chains [llength $lengths]
judge "scan chains" $chains "one per scan_in bit" [expr {$chains > 0 && $broken == 0}]
if {$chains > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set stitched [tcl::mathop::+ {*}$lengths]
  judge "longest chain" $longest "at most $chain_limit" [expr {$longest <= $chain_limit}]
  judge "chain balance" "$shortest to $longest" "within 1" [expr {$longest - $shortest <= 1}]
  judge "scan flops on chains" "$stitched of $scan_flops" "all" [expr {$stitched == $scan_flops}]
}

# Compare with the stitching report
set reported 0
set report [open $chain_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\d+\s} $line]} {
    incr reported
  }
}
close $report
judge "chains in the stitching report" $reported $chains [expr {$reported == $chains}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
