# nse_top flow constraints

source $::env(TOP_SDC_DIR)/nse_top.func.sdc

# Free scan_en and test_mode again in the flow, unlike in the sign-off modes, so that repair sees the D and SI paths of every scan flop and both sides of each reset bypass.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair hold on every input to its shift-mode budget of 0 ps, the smaller of the two modes', so one repair serves both.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {tap_valid tap_data[*] softbit_in_valid softbit_in_data[*] scan_in[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
