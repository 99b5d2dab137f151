# nse_partition flow constraints

# clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en stays free here, unlike in the signoff modes, so that repair sees both the D and the SI paths of every scan flop.

source $::env(PARTITION_SDC_DIR)/nse_partition.common.sdc

# crossings between clk and ring_clk

# Bound the crossings between the two clocks to 900 ps instead of cutting them. Each is a toggle-qualified hold register behind a two-stage synchronizer, with the receiver's last-seen toggle returned through another, so the length of the wire is all that needs a limit.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold on the crossings because the phase between the clocks is arbitrary and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan ports
set_input_delay {*}[at_mean_arrival clk] -max $clk_budget [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 20 [get_ports {scan_in[*]}]
# Each chain ends on ring_clk flops behind its lockup latch, so scan_out is timed against ring_clk.
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[*]}]

# Cut setup on the scan ports as in func mode. With scan_en low no flop takes SI and the top reads no scan_out, and shift mode times them at 10 ns.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
