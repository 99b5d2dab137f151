# nse_partition shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en high while the chains shift, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nse_partition.common.sdc]

# scan ports, 4.0 ns on each side at the tester rate
set_input_delay {*}[at_mean_arrival clk] -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 20 [get_ports {scan_in[*]}]
# Each chain ends on ring_clk flops behind its lockup latch, so scan_out is timed against ring_clk.
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[*]}]
