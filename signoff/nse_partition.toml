include = "signoff/nse_partition.limits.toml"
design = "designs/nse_partition.json"
patience = 3

[files]
synth = "build/nse_partition/synth.v"
odb = "build/nse_partition/final.odb"
gds = "build/nse_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_partition.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.toggle"]
reason = "toggle of the status hold register, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.hold*"]
reason = "status held in clk and loaded in ring_clk when the synchronized toggle changes"
