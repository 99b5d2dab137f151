# nse_top shift mode

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en high while the chains shift, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high while the chains shift, so the tester drives both resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] nse_top.common.sdc]
source /opt/signoff/sdc.tcl

# The hold-register crossings in shift mode. With scan_en high every flop takes SI, so no crossing register uses its D
# pin, but the paths from a crossing's ring_clk registers into clk registers are still timed, with both clocks in
# phase: the configuration's toggle, pending flag and held bits into the clk side, the results' returned toggle into
# its synchronizer, and the ring side's crossing reset request into the synchronizer that brings it into clk. Cut hold
# on those paths only, named by their ring_clk launch registers. The top's scan chains
# hand over from ring_clk to clk through their lockup latches, and those hand-offs keep their setup and hold checks.
set ring_crossing_registers [get_cells {u_top_regs/u_config_crossing/toggle$* u_top_regs/u_config_crossing/pending$*
  u_top_regs/u_config_crossing/held_data* u_top_regs/u_results_crossing/toggle_seen$* u_reset_ctrl/ring_cross_pipe$*}]
# The same cut for the partitions' own crossings, as the partition's shift constraints state it: the status crossing's
# returned toggle and, in the saturating revision, the flag clear's toggle, pending flag, gathered and held bits. They
# match only where the partitions are read as netlists (flat timing); a partition's timing view holds no register.
lappend ring_crossing_registers {*}[get_cells -quiet {u_part_*/u_status_crossing/toggle_seen$* u_part_*/u_clear_crossing/toggle$*
  u_part_*/u_clear_crossing/pending$* u_part_*/u_clear_crossing/g_gather.gathered* u_part_*/u_clear_crossing/held_data*}]
set_false_path -hold -from $ring_crossing_registers -to [get_clocks clk]

# The tester drives and strobes every port at 100 MHz, so every port gets 4.0 ns on each side.

# clk: scan ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# clk: tap and soft-bit bus
set clk_inputs [get_ports {tap_valid tap_data[*] softbit_in_valid softbit_in_data[*]}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs

set clk_outputs [get_ports {softbit_out_valid softbit_out_data[*] window_done}]
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ring_clk: register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
