# Outside delays at the partition pins

# Port groups of each partition, as the budget tables list them
set budget_groups {
  xbar_slice {
    {in  {land_valid*}}
    {in  {land_flit* wake}}
    {out {credit_return}}
    {out {out_valid out_flit*}}
    {in  {out_credit}}
    {in  {rst_n}}
  }
  xbar_ingress {
    {in  {in*_valid in*_flit*}}
    {out {in*_credit}}
    {out {bcast_*}}
    {in  {slice_credit*}}
    {in  {port_enable*}}
    {in  {settings_valid rst_n}}
    {out {accept*}}
  }
}

# Apply an edit of the groups, for the negative test
if {[info exists ::env(FLAT_BUDGET_EDIT)] && $::env(FLAT_BUDGET_EDIT) ne ""} {
  source $::env(FLAT_BUDGET_EDIT)
}

# Check that every partition has its section and every section its copies
set budget_modules [lsort -unique [dict values $partitions]]
foreach module $budget_modules {
  if {![dict exists $budget_groups $module] || ![llength [dict get $budget_groups $module]]} {
    error "no port groups for $module"
  }
}
foreach module [dict keys $budget_groups] {
  if {$module ni $budget_modules} {
    error "port groups for $module, which has no copy in xbar_top"
  }
}

# Mean clock arrival at each copy's registers, the set that at_mean_arrival takes in the partition
puts "port_budgets: clock arrivals"
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies {fakeram7_64x256 fakeram7_64x28}] clk] {
  if {[regexp {^([^/]+)/} [sta::get_full_name $pin] -> instance] && [dict exists $partitions $instance]} {
    dict lappend register_times $instance [lindex $corners 1]
  }
}
set mean_arrival {}
foreach instance [dict keys $partitions] {
  if {![dict exists $register_times $instance]} {
    error "no clk registers in $instance"
  }
  set times [dict get $register_times $instance]
  dict set mean_arrival $instance [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Take the setup uncertainty that the constraints of every level give clk, because OpenSTA does not report it
set period [get_property [get_clocks clk] period]
set setup_uncertainty 27.0

# Measure each port pattern on each copy
# OpenSTA has no arrival at a hierarchical pin, so an input is timed at the cells that it drives inside the
# partition and an output at the cell that drives it there. These are the port buffers, next to the pin.
puts "port_budgets: measuring at the $corner corner"
set copy_rows [list [format "%-9s %-16s %-3s %5s %8s %8s %8s  %-30s %s" copy port dir pins mean_ps max_ps min_ps \
                       "max at" "min at"]]
set worst {}
foreach {instance module} $partitions {
  set mean [dict get $mean_arrival $instance]
  set grouped {}
  foreach group [dict get $budget_groups $module] {
    lassign $group direction patterns
    set filter [expr {$direction eq "in" ? "input" : "output"}]
    foreach pattern $patterns {
      set pins [get_pins -quiet $instance/$pattern]
      if {![llength $pins]} {
        error "$instance/$pattern matches no pin"
      }

      set high ""
      set low ""
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne $filter} {
          error "$name is no $filter, as its group says"
        }
        dict set grouped $name 1
        set net [[$pin term] net]
        if {$net eq "NULL"} {
          continue
        }
        foreach inside [get_pins -quiet -of_objects $net -filter "direction==$filter"] {
          set late {}
          set early {}
          foreach edge {rise fall} {
            set arrival [get_property $inside arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
              continue
            }
            if {$direction eq "in"} {
              lappend late [expr {$arrival - $mean}]
              set first [get_property $inside arrival_min_$edge]
              if {[string is double -strict $first] && abs($first) < 1e6} {
                lappend early [expr {$first - $mean}]
              }
            } else {
              # An output's outside path takes what the pin's required time leaves of the period
              set slack [get_property $inside slack_max_$edge]
              if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend late [expr {$mean + $period - $setup_uncertainty - ($arrival + $slack)}]
              }
            }
          }
          foreach time $late {
            if {$high eq "" || $time > [lindex $high 0]} {
              set high [list $time $name]
            }
          }
          foreach time $early {
            if {$low eq "" || $time < [lindex $low 0]} {
              set low [list $time $name]
            }
          }
        }
      }
      if {$high eq ""} {
        error "$instance/$pattern has no timed pin"
      }

      # Keep the copy's row and the worst over the copies
      lassign [expr {$low eq "" ? {- -} : [list [format %.1f [lindex $low 0]] [lindex $low 1]]}] low_text low_pin
      lappend copy_rows [format "%-9s %-16s %-3s %5d %8.1f %8.1f %8s  %-30s %s" $instance $pattern $direction \
                           [llength $pins] $mean [lindex $high 0] $low_text [lindex $high 1] $low_pin]
      set key [list $module $patterns $direction]
      if {[dict exists $worst $key $instance]} {
        lassign [dict get $worst $key $instance] count old_high old_low
        incr count [llength $pins]
      } else {
        lassign [list [llength $pins] "" ""] count old_high old_low
      }
      if {$old_high ne "" && [lindex $old_high 0] > [lindex $high 0]} {
        set high $old_high
      }
      if {$low eq "" || ($old_low ne "" && [lindex $old_low 0] < [lindex $low 0])} {
        set low $old_low
      }
      dict set worst $key $instance [list $count $high $low]
    }
  }

  # Check that no functional port is left out of the groups
  set left {}
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {![dict exists $grouped $name] && ![regexp {/(clk|scan_[^/]*)$} $name]} {
      lappend left $name
    }
  }
  if {[llength $left]} {
    error "[llength $left] pins of $instance are in no group, first [lindex [lsort $left] 0]"
  }
}
set budget_report [open $reports/port_budgets_$tag.txt w]
puts $budget_report [join $copy_rows "\n"]
close $budget_report

# Print each group's worst over its patterns and copies
puts "port_budgets: outside delays from each copy's mean clock arrival, func $corner, period [format %g $period] ps"
set line [format "%-12s %-36s %-3s %5s %8s %8s %8s  %-28s %s" partition group dir pins max_ps keeps_ps min_ps \
            "max at" "min at"]
puts "port_budgets: $line"
dict for {key copies} $worst {
  lassign $key module patterns direction
  set high ""
  set low ""
  dict for {instance values} $copies {
    lassign $values count copy_high copy_low
    if {$high eq "" || [lindex $copy_high 0] > [lindex $high 0]} {
      set high $copy_high
    }
    if {$copy_low ne "" && ($low eq "" || [lindex $copy_low 0] < [lindex $low 0])} {
      set low $copy_low
    }
  }
  set keeps [expr {$period - $setup_uncertainty - [lindex $high 0]}]
  lassign [expr {$low eq "" ? {- -} : [list [format %.1f [lindex $low 0]] [lindex $low 1]]}] low_text low_pin
  set line [format "%-12s %-36s %-3s %5d %8.1f %8.1f %8s  %-28s %s" $module [join $patterns " "] $direction $count \
              [lindex $high 0] $keeps $low_text [lindex $high 1] $low_pin]
  puts "port_budgets: $line"
}
puts "port_budgets: PASS [dict size $worst] groups on [dict size $partitions] copies"
