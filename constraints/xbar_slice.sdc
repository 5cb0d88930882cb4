# Slice partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow runs func periods with scan_en left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Fabric clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 909.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Scan enable by mode
if {$mode eq "flow"} {
  # Drop setup from scan_en in the flow, which runs func periods: the enable switches only in shift, at 10 ns,
  # where its setup is timed. Its hold paths stay, for repair.
  set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "func"} {
  # Hold scan_en low in func, where only the functional paths are timed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan_en high in shift, where only the chains are timed
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Leave the driver out of the partition's timing views, since write_timing_model adds it to every arc
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at this block's registers
set outside [at_mean_arrival clk]

# Broadcast lanes and wake from the stations in the top
# The top pads its short branches up to the minimum and the slice repairs its hold down to it, because neither
# closes the gap that the flat run of the routed top showed on its own.
set lane_inputs [get_ports {land_flit* wake}]
set_input_delay {*}$outside -max 585 $lane_inputs
set_input_delay {*}$outside -min 30 $lane_inputs

# Landing valids, from the station valid registers that the top places near the slice's pins
# They open the lane clock gates, whose clock comes early in the slice's tree, so they get a budget of their own.
set valid_inputs [get_ports land_valid*]
set_input_delay {*}$outside -max 485 $valid_inputs
set_input_delay {*}$outside -min 85 $valid_inputs

# Reset from the instance's reset register in the top
set_input_delay {*}$outside -max 570 [get_ports rst_n]
set_input_delay {*}$outside -min 125 [get_ports rst_n]

# rst_n also forces out_valid to 0, which needs no timing. Its release meets the drain register at 0 (an assertion in
# slice_drain checks it), and its assertion comes from the top's reset synchronizer at any phase.
set_false_path -from [get_ports rst_n] -to [get_ports out_valid]

# Credit to the credit station
set_output_delay {*}$outside -max 425 [get_ports credit_return]
set_output_delay {*}$outside -min 0 [get_ports credit_return]

# L2 link, whose top ports sit right below the slice
# The credit's minimum is negative, because it reaches the slice before its registers' mean clock in the flat run of
# the routed top.
set_input_delay {*}$outside -max 470 [get_ports out_credit]
set_input_delay {*}$outside -min -45 [get_ports out_credit]
set l2_outputs [get_ports {out_valid out_flit*}]
set_output_delay {*}$outside -max 440 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Scan, from the top's scan ports on the east edge, at 43% of the period in either mode
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.43 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.43 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
