# Top level, scan shift mode

source /opt/signoff/sdc.tcl

set shift_period 10000
set crossing_bound 909

# Fabric and APB clocks, both at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports in*_credit]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan chains, the last one on pclk and the rest on clk
set chains [llength [get_ports {scan_in[*]}]]
set pclk_chain [expr {$chains - 1}]
set clk_scan_ports {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_ports "scan_in\[$chain\]"
}
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports $clk_scan_ports]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_ports]
set_input_delay {*}$apb_outside -max [expr {0.40 * $shift_period}] [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set clk_scan_ports [string map {scan_in scan_out} $clk_scan_ports]
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports $clk_scan_ports]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_ports]
set_output_delay {*}$apb_outside -max [expr {0.40 * $shift_period}] [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# Functional ports, at the scan share of the shift period
set fabric_inputs [get_ports {in*_valid in*_flit[*] out*_credit}]
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {in*_credit out*_valid out*_flit[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max [expr {0.40 * $shift_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max [expr {0.40 * $shift_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Both resets assert asynchronously and are released by reset synchronizers in each domain, so only a bound applies
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Reset assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]

# The settings and snapshot words stay still while their toggles pass two-flop synchronizers, so the crossings keep the functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same holds from the fabric back to the register block
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
