# nse_partition func mode

# clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en low in mission mode, so the scan flops take D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nse_partition.common.sdc]

# scan ports
set_input_delay {*}[at_mean_arrival clk] -max $clk_budget [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 20 [get_ports {scan_in[*]}]
# Each chain ends on ring_clk flops behind its lockup latch, so scan_out is timed against ring_clk.
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[*]}]

# Cut setup to scan_out in mission mode, because the top reads no scan_out there and only its hold matters. Shift mode times it at the tester rate.
set_false_path -setup -to [get_ports {scan_out[*]}]
