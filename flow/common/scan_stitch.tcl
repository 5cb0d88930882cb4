# Scan chain stitching

# Remove the tie cells and buffers that drove a scan output before stitching
proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dangling $input
    }
  }
}

# Find a scan port bit, or the whole port when it is one bit wide
proc scan_port {block name bit} {
  set port [$block findBTerm "$name\[$bit\]"]
  if {$port eq "NULL" && $bit == 0} {
    set port [$block findBTerm $name]
  }
  if {$port eq "NULL"} {
    utl::error FLW 902 "Scan: no port $name\[$bit\]."
  }
  return $port
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 400
set strip_height 5.4

# Open the chain report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-14s %-14s %6s" chain clock scan_in scan_out flops]

# Collect the scan flops of each clock
set stitched 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  if {$total == 0} {
    utl::error FLW 903 "Scan: no scan flops on clock $clock."
  }

  # Group the flops by clock net, so that a chain leaves each gated branch once
  # Interleaved branches put two trees' skew on many shift paths, which took 8,578 hold buffers in the ingress.
  set groups {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
  }

  # Order the groups by their centres, and the flops in each group, along strips from north to south, every
  # other strip running west
  set keyed_groups {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set strip [expr {-int(floor($y / $strip_height))}]
      set along [expr {$strip % 2 == 0 ? $x : -$x}]
      lappend keyed [list $strip $along $inst]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set strip [expr {-int(floor($centre_y / $strip_height))}]
    set along [expr {$strip % 2 == 0 ? $centre_x : -$centre_x}]
    lappend keyed_groups [list $strip $along [lsort -integer -index 0 [lsort -real -index 1 $keyed]]]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed_groups]] {
    lappend ordered {*}[lindex $group 2]
  }

  # Cut the order into balanced chains
  set base [expr {$total / $count}]
  set longer [expr {$total % $count}]
  set longest [expr {$base + ($longer > 0)}]
  if {$longest > $limit} {
    utl::error FLW 904 "Scan: $total flops on $clock need chains of $longest, over $limit."
  }
  set position 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set members [lrange $ordered $position [expr {$position + $length - 1}]]
    incr position $length
    set bit [expr {$first + $chain}]

    # Start from the scan input
    set scan_in [scan_port $block scan_in $bit]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }

    # Link each flop to the one before
    foreach entry $members {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # End on the scan output in place of its tie
    set scan_out [scan_port $block scan_out $bit]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      scan_remove_dangling $tied
    }
    $scan_out connect $previous

    puts $report [format "%-6d %-8s %-14s %-14s %6d" $chain $clock [$scan_in getName] [$scan_out getName] $length]
    puts "Scan: chain $chain on $clock, [$scan_in getName] to [$scan_out getName], $length flops"
    incr stitched $length
  }
}
close $report

# Check that no scan flop was left out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $stitched} {
  utl::error FLW 905 "Scan: stitched $stitched of $scan_flops scan flops; a clock has no chains."
}
puts "Scan: stitched $stitched flops"
