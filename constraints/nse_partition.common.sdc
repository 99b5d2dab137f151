# nse_partition ports, derates and crossings

set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# port lists
set clk_inputs [get_ports {rst cross_rst sym_valid sym_data[*] window_end drain_valid drain_addr[*]}]
set clk_outputs [get_ports {drain_sum[*] drain_count[*]}]
set ring_inputs [get_ports {ring_rst ring_cross_rst ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set clk_budget [expr {0.55 * $clk_period}]
set_input_delay {*}$outside -max $clk_budget $clk_inputs
set_input_delay {*}$outside -min 20 $clk_inputs
set_output_delay {*}$outside -max $clk_budget $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.55 * $ring_period}]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 20 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
