# Ingress partition, functional mode

source /opt/signoff/sdc.tcl

set clk_period 909

# Fabric clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan shift off in sign-off. The flow leaves scan_en free so that the chains get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Leave the driver out of the partition's timing views, since write_timing_model adds it to every arc
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports in*_credit]

# Budgets count from the mean clock arrival at this block's registers
set outside [at_mean_arrival clk]

# Cluster links, whose top ports sit right above the strip
# The minimum is negative, because the earliest cluster bit reaches the strip before its registers' mean clock in
# the flat run of the routed top.
set cluster_inputs [get_ports {in*_valid in*_flit[*]}]
set_input_delay {*}$outside -max 515 $cluster_inputs
set_input_delay {*}$outside -min -20 $cluster_inputs
set_output_delay {*}$outside -max 475 [get_ports in*_credit]
set_output_delay {*}$outside -min 0 [get_ports in*_credit]

# Broadcast to the stations right below the strip
set station_outputs [get_ports {bcast_valid[*] bcast_flit[*] bcast_wake[*]}]
set_output_delay {*}$outside -max 425 $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs

# Slice credits from the credit station
set_input_delay {*}$outside -max 430 [get_ports {slice_credit[*]}]
set_input_delay {*}$outside -min 125 [get_ports {slice_credit[*]}]

# Port enables from the settings registers in the top, up to half the die away
set enable_inputs [get_ports {port_enable[*]}]
set_input_delay {*}$outside -max 425 $enable_inputs
set_input_delay {*}$outside -min 45 $enable_inputs

# Settings handshake and reset from the top's synchronizer and reset registers beside the strip
set control_inputs [get_ports {settings_valid rst_n}]
set_input_delay {*}$outside -max 245 $control_inputs
set_input_delay {*}$outside -min 25 $control_inputs

# Accept pulses to the counters
set_output_delay {*}$outside -max 200 [get_ports {accept[*]}]
set_output_delay {*}$outside -min 0 [get_ports {accept[*]}]

# Scan, from the top's scan ports on the east edge, at 43% of the period
set_input_delay {*}$outside -max [expr {0.43 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.43 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
