# Flat timing of the top with both partitions

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP_SPEF FLAT_INGRESS_SPEF
              FLAT_SLICE_SPEF FLAT_REPORTS FLAT_CLOCK_TREE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tag ${mode}_$corner
set partitions {u_ingress xbar_ingress u_slice0 xbar_slice u_slice1 xbar_slice u_slice2 xbar_slice u_slice3 xbar_slice}
foreach path [concat $::env(FLAT_SDC) $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_INGRESS_SPEF) $::env(FLAT_SLICE_SPEF)] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
file mkdir $reports
puts "flat_timing: $mode mode at the $corner corner"

# Read the cells and the three netlists
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design xbar_top
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $module} {
    fail "no $instance of $module in xbar_top"
  }
}

# Annotate each partition copy, then the top with the partitions' port nets stitched in
puts "flat_timing: reading parasitics"
read_spef -path u_ingress $::env(FLAT_INGRESS_SPEF)
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Check that every driver with a load is annotated
report_parasitic_annotation -report_unannotated > $reports/annotation_$tag.txt
set handle [open $reports/annotation_$tag.txt]
set annotation [read $handle]
close $handle
set section ""
set missing {}
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    lappend missing $name
  } elseif {$section eq "partial" && [regexp {^ {1,2}\S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "the annotation report has no count of partially annotated drivers"
}
set loaded 0
foreach name $missing {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "the annotation report names $name, which is no single pin"
  }
  if {[get_ports -quiet $name] eq ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    incr loaded
    puts "flat_timing: no parasitics for $name"
  }
}
puts "flat_timing: [llength $missing] drivers without parasitics ($loaded with loads), $partial partially annotated"
if {$loaded > 0 || $partial > 0} {
  fail "$loaded loaded drivers without parasitics and $partial partially annotated"
}

# Constrain the mode, with scan_en held as in sign-off
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Hold scan_en at the scan flops alone in shift mode, because OpenSTA passes no edge through a clock gate whose
# test enable is held at 1 and would leave every gated register untimed
if {$mode eq "shift"} {
  set scan_enables {}
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  foreach pin [get_pins -of_objects $scan_flops -filter "direction == input"] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    fail "no scan flop enables to hold"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "flat_timing: scan_en held at [llength $scan_enables] scan flops"
}

# Derate the SRAMs as the slice's own constraints do, because their Liberty has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Report setup and hold over the whole design
puts "flat_timing: timing"
set failed {}
set summary [open $reports/summary_$tag.txt w]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set result [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  set line [format "%-8s %-6s %-6s wns %10.1f ps  tns %12.1f ps  %s" $mode $corner $check $worst $total $result]
  puts "flat_timing: $line"
  puts $summary $line
  if {$result eq "FAIL"} {
    lappend failed "$check wns [format %.1f $worst] ps"
  }
}
report_checks -path_delay max -group_path_count 10 -fields {cap slew fanout} -digits 1 > $reports/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -fields {cap slew fanout} -digits 1 > $reports/hold_$tag.rpt

# Find the worst paths into and out of each partition copy, leaving the scan ports to shift mode
set crossing $reports/crossing_$tag.rpt
file delete $crossing
foreach {instance module} $partitions {
  foreach {direction filter} {in input out output} {
    set pins {}
    foreach pin [get_pins $instance/* -filter "direction==$filter"] {
      if {$mode eq "shift" || ![regexp {/scan_[^/]*$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    foreach {check side} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -fields {cap slew fanout} -digits 1
      set text [sta::redirect_string_end]
      set handle [open $crossing a]
      puts $handle $text
      close $handle

      # Keep the worst path of the report
      set worst ""
      foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "$start to $end"
          }
        }
      }
      if {$worst eq ""} {
        if {![string match "*No paths found.*" $text]} {
          fail "unparsed crossing report for $instance $direction $check"
        }
        set result "$check none"
      } else {
        set result [format "%s %.1f ps (%s)" $check $worst $worst_path]
      }
      set line [format "%-8s %-6s %-9s %-3s %s" $mode $corner $instance $direction $result]
      puts "flat_timing: $line"
      puts $summary $line
    }
  }
}

# Measure the outside delays at the partition pins when asked, while the derates still apply
if {$mode eq "func" && [info exists ::env(FLAT_BUDGETS)] && $::env(FLAT_BUDGETS) eq "1"} {
  if {[catch {source scripts/port_budgets.tcl} message]} {
    puts "port_budgets: FAIL $message"
    lappend failed "port budgets: $message"
  }
}

# Measure the clock arrivals without the derates that the timing above includes, and judge them in func mode
puts "flat_timing: clock arrivals"
unset_timing_derate
set arrivals [open $reports/clock_arrival_$tag.txt w]
puts $arrivals [format "%-8s %-10s %-10s %10s  %s" clock level kind arrival_ps pin]
foreach clock {clk pclk} {
  set kinds {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram7_* $cell]} {
      set kind sram
    } elseif {[string match ICG* $cell]} {
      continue
    } else {
      set kind register
    }
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_ingress|u_slice\d)/} $name -> top] ? $top : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    puts $arrivals [format "%-8s %-10s %-10s %10.1f  %s" $clock $level $kind $arrival $name]
    dict lappend kinds $kind $arrival
    dict lappend kinds "$kind $level" $arrival
  }
  if {[llength $unclocked]} {
    puts "flat_timing: [llength $unclocked] $clock pins without an arrival, first [lindex [lsort $unclocked] 0]"
    lappend failed "[llength $unclocked] $clock pins without an arrival"
  }
  if {![dict exists $kinds register]} {
    fail "no registers on $clock"
  }
  dict for {key values} $kinds {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-8s %-6s %-6s %-18s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %7.1f ps" \
                $mode $corner $clock $key [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$mode eq "func" && $clock eq "clk" && $key eq "register"} {
      set insertion_result [expr {$high <= 595 ? "PASS" : "FAIL"}]
      set skew_result [expr {$high - $low <= 100 ? "PASS" : "FAIL"}]
      append line "  insertion $insertion_result (595)  skew $skew_result (100)"
      if {$insertion_result eq "FAIL"} {
        lappend failed "clk insertion [format %.1f $high] ps"
      }
      if {$skew_result eq "FAIL"} {
        lappend failed "clk skew [format %.1f [expr {$high - $low}]] ps"
      }
    }
    puts "flat_timing: $line"
    puts $summary $line
  }
}
close $arrivals
close $summary

if {[llength $failed]} {
  fail "$mode $corner: [join $failed {, }]"
}
puts "flat_timing: PASS $mode $corner"
exit 0
