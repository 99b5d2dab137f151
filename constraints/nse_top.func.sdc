# nse_top func mode

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en low in mission mode, so the scan flops take D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low in mission mode, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] nse_top.common.sdc]

# crossings between clk and ring_clk

# Bound every path between the two clocks to 900 ps instead of cutting it. The only such paths are toggle-qualified hold registers, their two-stage synchronizers, the synchronizers that return each receiver's last-seen toggle and the synchronizer that brings the ring side's crossing reset into clk, so only the wire length needs a limit. Shift mode keeps setup and hold between the clocks, because the tester runs both clocks in phase and the scan chains hand over through lockup latches; it cuts only the hold of the crossings' own ring_clk-to-clk paths (nse_top.shift.sdc).
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold between the two clocks because their phase is arbitrary and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl

# clk: tap
set outside [at_mean_arrival clk]
set tap_inputs [get_ports {tap_valid tap_data[*]}]
set_input_delay {*}$outside -max 455 $tap_inputs
set_input_delay {*}$outside -min 20 $tap_inputs

# clk: soft-bit bus
set softbit_inputs [get_ports {softbit_in_valid softbit_in_data[*]}]
set_input_delay {*}$outside -max 410 $softbit_inputs
set_input_delay {*}$outside -min 20 $softbit_inputs

set softbit_outputs [get_ports {softbit_out_valid softbit_out_data[*]}]
set_output_delay {*}$outside -max 410 $softbit_outputs
set_output_delay {*}$outside -min 0 $softbit_outputs

# clk: window done
set_output_delay {*}$outside -max 365 [get_ports window_done]
set_output_delay {*}$outside -min 0 [get_ports window_done]

# clk: scan ports
set_input_delay {*}$outside -max 455 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Cut setup on the scan ports in mission mode. With scan_en low no flop takes SI and nothing outside reads scan_out, so only their hold matters here. Shift mode times them at the tester rate.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# ring_clk: register ring
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -max 2000 $ring_inputs
set_input_delay {*}$outside -min 20 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
