# nse_partition: limits from the Tubesnout-NSE specification
kind = "block"
kit = "asap7"
cells = 50000                 # ceiling: twice the estimate of 25,000

[limits]
ir_drop_pct = 0.6             # share of the 2% a rail; the top has 1.4%

[routing]
top_layer = "M5"              # the tap and soft-bit bus cross partitions on M6 and M7
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 2.0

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

# Outline at the specified 52% starting utilization: 86.1 x 119.3 um
# (10,272 um2) for the frozen RTL, plus about 1%.
[[goal]]
figure = "die_area_um2"
max = 10400.0
