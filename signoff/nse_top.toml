include = "signoff/nse_top.limits.toml"
design = "designs/nse_top.json"
patience = 4

[files]
synth = "build/nse_top/synth.v"
odb = "build/nse_top/final.odb"
gds = "build/nse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "nse_partition"
lef = "build/nse_partition/views/nse_partition.lef"
gds = "build/nse_partition/final.gds"
lib = { slow = "build/nse_partition/views/nse_partition_SS.lib", typical = "build/nse_partition/views/nse_partition_TT.lib", fast = "build/nse_partition/views/nse_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains are stitched through the partitions after synthesis"

# The specification budgets only the scan ports in scan shift. Every other
# port is held to the same 4.0 ns of the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "one DLLx1 lockup latch a chain, between the partition's ring_clk flops and the top's clk flops; transparent only while ring_clk is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_config_crossing.toggle", "u_top_regs.u_results_crossing.toggle"]
reason = "toggles of the configuration (ring_clk to clk) and results (clk to ring_clk) hold registers"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_config_crossing.held_data", "u_top_regs.u_results_crossing.held_data"]
reason = "data held in the sending clock and loaded when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both asynchronous resets pass a two-stage synchronizer into each clock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part_x*.scan_in", "u_part_y*.scan_in"]
modes = ["func"]
reason = "each scan_in reaches only the SI pin of a partition's first scan flop, which scan_en low deselects in mission mode, so the port is cut for setup there and carries no data"
