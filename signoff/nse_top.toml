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
