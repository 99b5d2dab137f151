# nse_partition timing view constraints

# The views carry neither uncertainty, derates, port delays nor a driving cell. The top applies its own, and a driving cell on clk would be counted into every arc.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Bound the crossings as in the func constraints, so the model keeps no path between clk and ring_clk registers as a false arc.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
