# Slack across the ingress's pins at the top, by direction, at one corner
# Moving the ingress's clock pin earlier by d adds d to setup and takes d from hold on the paths that the ingress
# launches, and does the reverse on the paths that it captures. These worst slacks therefore bound how far its clock
# chain may move (ECO_CHAIN in flow/eco.mk). One corner a session, as sign-off times them.
# Env: MARGIN_LIBS, MARGIN_ODB, MARGIN_SPEF, MARGIN_SDC, MARGIN_CORNER (slow or fast)

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_ODB)
read_spef $::env(MARGIN_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set corner $::env(MARGIN_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set label [expr {$corner eq "slow" ? "setup" : "hold"}]

# Pin groups on the ingress instance, by the direction of the paths through them
set groups [list \
  "launched: broadcast" [get_pins {u_ingress/bcast_*}] \
  "launched: cluster credits" [get_pins {u_ingress/in*_credit}] \
  "launched: accepts" [get_pins {u_ingress/accept*}] \
  "captured: cluster valids" [get_pins {u_ingress/in*_valid}] \
  "captured: cluster flits" [get_pins {u_ingress/in*_flit*}] \
  "captured: slice credits" [get_pins {u_ingress/slice_credit*}] \
  "captured: settings and reset" [get_pins {u_ingress/port_enable* u_ingress/settings_valid u_ingress/rst_n}] \
]

# Times come in the user's unit (ps with these libraries) or in seconds, by version
proc ::margin_ps { value } {
  if {abs($value) < 1e-6} {
    return [expr {$value * 1e12}]
  }
  return $value
}

set missing 0
foreach {name pins} $groups {
  if {![llength $pins]} {
    puts "ingress_margins: FAIL no pins for $name"
    incr missing
    continue
  }
  set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "ingress_margins: FAIL no $label path for $name"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [::margin_ps [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "ingress_margins: %-5s %-30s %8.1f ps  %s to %s" $corner $name $slack $start $end]
  if {[info exists ::env(MARGIN_PATHS)] && $::env(MARGIN_PATHS) eq "1"} {
    report_checks -through $pins -path_delay $check -fields {slew cap input_pins} -digits 1
  }
}
puts [format "ingress_margins: %s clock pin u_ingress/clk at %.1f ps" $corner \
  [::margin_ps [get_property [get_pins u_ingress/clk] arrival_max_rise]]]
if {$missing} {
  exit 1
}
