include = "signoff/nse_partition.limits.toml"
name = "nse_partition_sat"
design = "designs/nse_partition_sat.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/nse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_partition.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv", "tb/nse_regfile_activity.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the stitch puts a lockup latch in each scan chain where its clk flops hand over to its ring_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.toggle"]
reason = "toggle of the status hold register, clk to ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clear_crossing.toggle"]
reason = "toggle of the overflow flag clear, ring_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_clear_crossing.held_data"]
reason = "flag clear mask held in ring_clk and loaded in clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_data"]
reason = "status held in clk and loaded in ring_clk when the synchronized toggle changes"

# Partition port budgets: each side of a partition port has 45% of the
# period, so the outside takes 55% of it (0.50 ns on clk, 2.75 ns on ring_clk).
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.02, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# In scan shift every port is timed at 4.0 ns of the 10 ns shift clock, as the scan ports of the top.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The partition's ring port driven on its own, as for the base revision; it
# also times the status copy, which carries the flags here.
[[extra_bench]]
top = "nse_partition_ring_tb"
files = ["tests/nse_partition_ring_tb.sv"]
plusargs = ["+test=cut"]
