# Ingress partition, scan shift mode

source /opt/signoff/sdc.tcl

set clk_period 10000

# Shift clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set_input_delay {*}$outside -max [expr {0.43 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.43 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, at the scan share of the shift period
set data_inputs [get_ports {in*_valid in*_flit[*] slice_credit[*] port_enable[*] settings_valid rst_n}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {in*_credit bcast_valid[*] bcast_flit[*] bcast_wake[*] accept[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
