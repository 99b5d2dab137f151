# nse_top: limits from the Tubesnout-NSE specification
kind = "block"
kit = "asap7"
cells = 30000                 # ceiling: twice the estimate of 15,000

[limits]
ir_drop_pct = 1.4             # share of the 2% a rail; each partition has 0.6%

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.9            # bound on any clock-domain crossing or asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.020, 0.455]

[[timing.port]]
name = "softbit_in_*"
modes = ["func"]
input_ns = [0.020, 0.410]

[[timing.port]]
name = "softbit_out_*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "window_done"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.020, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32.0

[[goal]]
figure = "bench_fit_cycles"
max = 4096

# Outline: two rows of four partitions at their 52% outline (at most
# 10,400 um2 each, 120.8 um tall at today's width), channels of 12 um, a
# strip of about 30 um for the top logic with the soft-bit bus over the
# partitions, core margins, aspect 1.6: at most 444.7 x 278.0 um.
[[goal]]
figure = "die_area_um2"
max = 124000.0
