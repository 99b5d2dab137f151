# nse_top flow constraints

source $::env(TOP_SDC_DIR)/nse_top.func.sdc

# Free scan_en and test_mode again in the flow, unlike in the sign-off modes, so that repair sees the D and SI paths of every scan flop and both sides of each reset bypass.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair hold on every input to TOP_INPUT_HOLD_MARGIN ps below its shift-mode budget of 0 ps, the smaller of the two
# modes', so one repair serves both. With no margin the routed top missed shift hold at FF by up to 11.0 ps at the ring
# inputs and 4.4 ps at the soft-bit inputs (run top-19), which have 1.7 ns and 160 ps of setup slack at SS.
set input_margin [expr {[info exists ::env(TOP_INPUT_HOLD_MARGIN)] ? $::env(TOP_INPUT_HOLD_MARGIN) : 0}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_margin}] [get_ports {softbit_in_valid softbit_in_data[*] scan_in[*]}]

# The tree stage repairs the tap inputs to TOP_TAP_HOLD_MARGIN ps below that budget. Routed, the tap leaves came out up to
# 30 ps after the arrival that placement estimates gave them, and their inputs missed hold by up to 41 ps (runs top-14 and
# top-15), while the routed repair can only bring a tap leaf earlier at the cost of the port skew. The routed repair reads
# these constraints without the margins.
set tap_margin [expr {[info exists ::env(TOP_TAP_HOLD_MARGIN)] ? $::env(TOP_TAP_HOLD_MARGIN) : 0}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$tap_margin}] [get_ports {tap_valid tap_data[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min [expr {-$input_margin}] [get_ports {ring_in_valid ring_in_data[*]}]

# Cap every net at 32 loads in the flow, so that the repair splits high-fanout nets into smaller ones. It sizes their
# buffers on estimated wires, and nets of 65 and 72 loads that it left on one buffer came out at up to 380 ps of slew
# once routed (run top-17), the fit engine divider's scan-enable pins at 446 ps (run top-18), against the 320 ps limit.
# The sign-off constraints set no fanout limit.
set_max_fanout 32 [current_design]
