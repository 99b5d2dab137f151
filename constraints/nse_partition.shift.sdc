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

# The hold-register crossings in shift mode. With scan_en high every flop takes SI, so no crossing register uses its D
# pin, but the paths from a crossing's ring_clk registers into clk registers are still timed, with both clocks in phase
# and the clk tree about 175 ps later than the ring_clk tree at SS: the returned toggle into its synchronizer, and in
# the saturating revision the clear's toggle, pending flag, gathered and held bits into the clk side. Cut hold on
# those paths only, named by their ring_clk launch registers. Each scan chain hands over from clk to ring_clk through
# its lockup latch, and that hand-off keeps its setup and hold checks.
set ring_crossing_registers [get_cells -quiet {u_status_crossing/toggle_seen$* u_clear_crossing/toggle$*
  u_clear_crossing/pending$* u_clear_crossing/g_gather.gathered* u_clear_crossing/held_data*}]
set_false_path -hold -from $ring_crossing_registers -to [get_clocks clk]

# scan ports, 4.0 ns on each side at the tester rate
set_input_delay {*}[at_mean_arrival clk] -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 20 [get_ports {scan_in[*]}]
# Each chain ends on ring_clk flops behind its lockup latch, so scan_out is timed against ring_clk.
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[*]}]
