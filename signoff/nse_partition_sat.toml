include = "signoff/nse_partition.limits.toml"
name = "nse_partition_sat"
design = "designs/nse_partition_sat.json"
patience = 3

# The revision is an ECO of the routed base partition (make partition-eco-sat), and files.synth is the
# saturating RTL synthesized with the base partition's settings.
[files]
synth = "build/nse_partition_sat/synth.v"
odb = "build/nse_partition_sat/final.odb"
gds = "build/nse_partition_sat/final.gds"

# The ECO keeps the base partition's pins, outline, placement and clock tree. Each flop below is a register
# of the revision that the base lacks, so it is a new sink on an existing clock leaf. The window end follows
# B2 in window_end_b0 to b3, each lane keeps overflow_b2 and hold_off, the partition keeps four sticky
# overflow_flags and their ring_clk copy status_flags, the status crossing widens by four held bits, the
# clear crossing is new, and the ring node registers its write strobe again.
[frozen]
start = "build/nse_partition_sat/start.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "window_end_b0$_SDFF_PP0_", "window_end_b1$_SDFF_PP0_", "window_end_b2$_SDFF_PP0_", "window_end_b3$_SDFF_PP0_",
  "g_lane[0].u_bin_engine/overflow_b2$_DFF_P_", "g_lane[1].u_bin_engine/overflow_b2$_DFF_P_",
  "g_lane[2].u_bin_engine/overflow_b2$_DFF_P_", "g_lane[3].u_bin_engine/overflow_b2$_DFF_P_",
  "g_lane[0].u_bin_engine/hold_off$_SDFFE_PP0P_", "g_lane[1].u_bin_engine/hold_off$_SDFFE_PP0P_",
  "g_lane[2].u_bin_engine/hold_off$_SDFFE_PP0P_", "g_lane[3].u_bin_engine/hold_off$_SDFFE_PP0P_",
  "overflow_flags[*]$_SDFF_PP0_", "status_flags[*]$_SDFFE_PP0P_",
  "u_status_crossing/held_data[*]$_DFFE_PP_",
  "u_clear_crossing/*",
  "u_ring_node/reg_write$_SDFF_PP0_", "u_ring_node/write_allowed$_SDFFE_PP0P_",
  "_3134_", "g_lane[*].u_bin_engine/_1274_", "g_lane[*].u_bin_engine/_1706_", "g_lane[*].u_bin_engine/_1925_",
  "g_lane[0].u_bin_engine/hold5565", "g_lane[0].u_bin_engine/hold5861", "g_lane[0].u_bin_engine/hold6143",
  "g_lane[0].u_bin_engine/place3771", "g_lane[2].u_bin_engine/place3751", "g_lane[3].u_bin_engine/place3743",
  "place3453", "place3468", "place3480", "place3499", "place3501", "place3518", "place3520",
  "u_ring_node/_369_", "u_ring_node/_370_", "u_ring_node/_375_", "u_ring_node/_379_", "u_ring_node/_431_",
  "u_ring_node/_432_", "u_ring_node/_433_",
]
reason = "registers of the saturating revision that the base partition lacks, added on existing clock leaves, and the base gates and buffers that the patch leaves without loads and removes (their names are those of the base of run partition-18)"

# The specification allows the revision at most 300 cells added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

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
scheme = "synchroniser"
from = ["u_status_crossing.toggle_seen", "u_clear_crossing.toggle_seen"]
reason = "receiver's last-seen toggle returned to the sender, status (ring_clk to clk) and flag clear (clk to ring_clk)"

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

# power sources begin
# Generated by flow/nse_partition/power_sources.py from the M5 strap settings in config.mk and the top's M6
# straps (0.288 um wide at a 4.32 um pitch). Run the script again after a change to either grid.
[power]
sources.VDD = [["M5", 2.232, 1.648], ["M5", 2.232, 5.968], ["M5", 2.232, 10.288], ["M5", 2.232, 14.608], ["M5", 2.232, 18.928], ["M5", 2.232, 23.248], ["M5", 2.232, 27.568], ["M5", 2.232, 31.888], ["M5", 2.232, 36.208], ["M5", 2.232, 40.528], ["M5", 2.232, 44.848], ["M5", 2.232, 49.168], ["M5", 2.232, 53.488], ["M5", 2.232, 57.808], ["M5", 2.232, 62.128], ["M5", 2.232, 66.448], ["M5", 2.232, 70.768], ["M5", 2.232, 75.088], ["M5", 2.232, 79.408], ["M5", 2.232, 83.728], ["M5", 2.232, 88.048], ["M5", 2.232, 92.368], ["M5", 2.232, 96.688], ["M5", 2.232, 101.008], ["M5", 2.232, 105.328], ["M5", 2.232, 109.648], ["M5", 2.232, 113.968], ["M5", 2.232, 118.288], ["M5", 4.932, 1.648], ["M5", 4.932, 5.968], ["M5", 4.932, 10.288], ["M5", 4.932, 14.608], ["M5", 4.932, 18.928], ["M5", 4.932, 23.248], ["M5", 4.932, 27.568], ["M5", 4.932, 31.888], ["M5", 4.932, 36.208], ["M5", 4.932, 40.528], ["M5", 4.932, 44.848], ["M5", 4.932, 49.168], ["M5", 4.932, 53.488], ["M5", 4.932, 57.808], ["M5", 4.932, 62.128], ["M5", 4.932, 66.448], ["M5", 4.932, 70.768], ["M5", 4.932, 75.088], ["M5", 4.932, 79.408], ["M5", 4.932, 83.728], ["M5", 4.932, 88.048], ["M5", 4.932, 92.368], ["M5", 4.932, 96.688], ["M5", 4.932, 101.008], ["M5", 4.932, 105.328], ["M5", 4.932, 109.648], ["M5", 4.932, 113.968], ["M5", 4.932, 118.288], ["M5", 7.632, 1.648], ["M5", 7.632, 5.968], ["M5", 7.632, 10.288], ["M5", 7.632, 14.608], ["M5", 7.632, 18.928], ["M5", 7.632, 23.248], ["M5", 7.632, 27.568], ["M5", 7.632, 31.888], ["M5", 7.632, 36.208], ["M5", 7.632, 40.528], ["M5", 7.632, 44.848], ["M5", 7.632, 49.168], ["M5", 7.632, 53.488], ["M5", 7.632, 57.808], ["M5", 7.632, 62.128], ["M5", 7.632, 66.448], ["M5", 7.632, 70.768], ["M5", 7.632, 75.088], ["M5", 7.632, 79.408], ["M5", 7.632, 83.728], ["M5", 7.632, 88.048], ["M5", 7.632, 92.368], ["M5", 7.632, 96.688], ["M5", 7.632, 101.008], ["M5", 7.632, 105.328], ["M5", 7.632, 109.648], ["M5", 7.632, 113.968], ["M5", 7.632, 118.288], ["M5", 10.332, 1.648], ["M5", 10.332, 5.968], ["M5", 10.332, 10.288], ["M5", 10.332, 14.608], ["M5", 10.332, 18.928], ["M5", 10.332, 23.248], ["M5", 10.332, 27.568], ["M5", 10.332, 31.888], ["M5", 10.332, 36.208], ["M5", 10.332, 40.528], ["M5", 10.332, 44.848], ["M5", 10.332, 49.168], ["M5", 10.332, 53.488], ["M5", 10.332, 57.808], ["M5", 10.332, 62.128], ["M5", 10.332, 66.448], ["M5", 10.332, 70.768], ["M5", 10.332, 75.088], ["M5", 10.332, 79.408], ["M5", 10.332, 83.728], ["M5", 10.332, 88.048], ["M5", 10.332, 92.368], ["M5", 10.332, 96.688], ["M5", 10.332, 101.008], ["M5", 10.332, 105.328], ["M5", 10.332, 109.648], ["M5", 10.332, 113.968], ["M5", 10.332, 118.288], ["M5", 13.032, 1.648], ["M5", 13.032, 5.968], ["M5", 13.032, 10.288], ["M5", 13.032, 14.608], ["M5", 13.032, 18.928], ["M5", 13.032, 23.248], ["M5", 13.032, 27.568], ["M5", 13.032, 31.888], ["M5", 13.032, 36.208], ["M5", 13.032, 40.528], ["M5", 13.032, 44.848], ["M5", 13.032, 49.168], ["M5", 13.032, 53.488], ["M5", 13.032, 57.808], ["M5", 13.032, 62.128], ["M5", 13.032, 66.448], ["M5", 13.032, 70.768], ["M5", 13.032, 75.088], ["M5", 13.032, 79.408], ["M5", 13.032, 83.728], ["M5", 13.032, 88.048], ["M5", 13.032, 92.368], ["M5", 13.032, 96.688], ["M5", 13.032, 101.008], ["M5", 13.032, 105.328], ["M5", 13.032, 109.648], ["M5", 13.032, 113.968], ["M5", 13.032, 118.288], ["M5", 15.732, 1.648], ["M5", 15.732, 5.968], ["M5", 15.732, 10.288], ["M5", 15.732, 14.608], ["M5", 15.732, 18.928], ["M5", 15.732, 23.248], ["M5", 15.732, 27.568], ["M5", 15.732, 31.888], ["M5", 15.732, 36.208], ["M5", 15.732, 40.528], ["M5", 15.732, 44.848], ["M5", 15.732, 49.168], ["M5", 15.732, 53.488], ["M5", 15.732, 57.808], ["M5", 15.732, 62.128], ["M5", 15.732, 66.448], ["M5", 15.732, 70.768], ["M5", 15.732, 75.088], ["M5", 15.732, 79.408], ["M5", 15.732, 83.728], ["M5", 15.732, 88.048], ["M5", 15.732, 92.368], ["M5", 15.732, 96.688], ["M5", 15.732, 101.008], ["M5", 15.732, 105.328], ["M5", 15.732, 109.648], ["M5", 15.732, 113.968], ["M5", 15.732, 118.288], ["M5", 18.432, 1.648], ["M5", 18.432, 5.968], ["M5", 18.432, 10.288], ["M5", 18.432, 14.608], ["M5", 18.432, 18.928], ["M5", 18.432, 23.248], ["M5", 18.432, 27.568], ["M5", 18.432, 31.888], ["M5", 18.432, 36.208], ["M5", 18.432, 40.528], ["M5", 18.432, 44.848], ["M5", 18.432, 49.168], ["M5", 18.432, 53.488], ["M5", 18.432, 57.808], ["M5", 18.432, 62.128], ["M5", 18.432, 66.448], ["M5", 18.432, 70.768], ["M5", 18.432, 75.088], ["M5", 18.432, 79.408], ["M5", 18.432, 83.728], ["M5", 18.432, 88.048], ["M5", 18.432, 92.368], ["M5", 18.432, 96.688], ["M5", 18.432, 101.008], ["M5", 18.432, 105.328], ["M5", 18.432, 109.648], ["M5", 18.432, 113.968], ["M5", 18.432, 118.288], ["M5", 21.132, 1.648], ["M5", 21.132, 5.968], ["M5", 21.132, 10.288], ["M5", 21.132, 14.608], ["M5", 21.132, 18.928], ["M5", 21.132, 23.248], ["M5", 21.132, 27.568], ["M5", 21.132, 31.888], ["M5", 21.132, 36.208], ["M5", 21.132, 40.528], ["M5", 21.132, 44.848], ["M5", 21.132, 49.168], ["M5", 21.132, 53.488], ["M5", 21.132, 57.808], ["M5", 21.132, 62.128], ["M5", 21.132, 66.448], ["M5", 21.132, 70.768], ["M5", 21.132, 75.088], ["M5", 21.132, 79.408], ["M5", 21.132, 83.728], ["M5", 21.132, 88.048], ["M5", 21.132, 92.368], ["M5", 21.132, 96.688], ["M5", 21.132, 101.008], ["M5", 21.132, 105.328], ["M5", 21.132, 109.648], ["M5", 21.132, 113.968], ["M5", 21.132, 118.288], ["M5", 23.832, 1.648], ["M5", 23.832, 5.968], ["M5", 23.832, 10.288], ["M5", 23.832, 14.608], ["M5", 23.832, 18.928], ["M5", 23.832, 23.248], ["M5", 23.832, 27.568], ["M5", 23.832, 31.888], ["M5", 23.832, 36.208], ["M5", 23.832, 40.528], ["M5", 23.832, 44.848], ["M5", 23.832, 49.168], ["M5", 23.832, 53.488], ["M5", 23.832, 57.808], ["M5", 23.832, 62.128], ["M5", 23.832, 66.448], ["M5", 23.832, 70.768], ["M5", 23.832, 75.088], ["M5", 23.832, 79.408], ["M5", 23.832, 83.728], ["M5", 23.832, 88.048], ["M5", 23.832, 92.368], ["M5", 23.832, 96.688], ["M5", 23.832, 101.008], ["M5", 23.832, 105.328], ["M5", 23.832, 109.648], ["M5", 23.832, 113.968], ["M5", 23.832, 118.288], ["M5", 26.532, 1.648], ["M5", 26.532, 5.968], ["M5", 26.532, 10.288], ["M5", 26.532, 14.608], ["M5", 26.532, 18.928], ["M5", 26.532, 23.248], ["M5", 26.532, 27.568], ["M5", 26.532, 31.888], ["M5", 26.532, 36.208], ["M5", 26.532, 40.528], ["M5", 26.532, 44.848], ["M5", 26.532, 49.168], ["M5", 26.532, 53.488], ["M5", 26.532, 57.808], ["M5", 26.532, 62.128], ["M5", 26.532, 66.448], ["M5", 26.532, 70.768], ["M5", 26.532, 75.088], ["M5", 26.532, 79.408], ["M5", 26.532, 83.728], ["M5", 26.532, 88.048], ["M5", 26.532, 92.368], ["M5", 26.532, 96.688], ["M5", 26.532, 101.008], ["M5", 26.532, 105.328], ["M5", 26.532, 109.648], ["M5", 26.532, 113.968], ["M5", 26.532, 118.288], ["M5", 29.232, 1.648], ["M5", 29.232, 5.968], ["M5", 29.232, 10.288], ["M5", 29.232, 14.608], ["M5", 29.232, 18.928], ["M5", 29.232, 23.248], ["M5", 29.232, 27.568], ["M5", 29.232, 31.888], ["M5", 29.232, 36.208], ["M5", 29.232, 40.528], ["M5", 29.232, 44.848], ["M5", 29.232, 49.168], ["M5", 29.232, 53.488], ["M5", 29.232, 57.808], ["M5", 29.232, 62.128], ["M5", 29.232, 66.448], ["M5", 29.232, 70.768], ["M5", 29.232, 75.088], ["M5", 29.232, 79.408], ["M5", 29.232, 83.728], ["M5", 29.232, 88.048], ["M5", 29.232, 92.368], ["M5", 29.232, 96.688], ["M5", 29.232, 101.008], ["M5", 29.232, 105.328], ["M5", 29.232, 109.648], ["M5", 29.232, 113.968], ["M5", 29.232, 118.288], ["M5", 31.932, 1.648], ["M5", 31.932, 5.968], ["M5", 31.932, 10.288], ["M5", 31.932, 14.608], ["M5", 31.932, 18.928], ["M5", 31.932, 23.248], ["M5", 31.932, 27.568], ["M5", 31.932, 31.888], ["M5", 31.932, 36.208], ["M5", 31.932, 40.528], ["M5", 31.932, 44.848], ["M5", 31.932, 49.168], ["M5", 31.932, 53.488], ["M5", 31.932, 57.808], ["M5", 31.932, 62.128], ["M5", 31.932, 66.448], ["M5", 31.932, 70.768], ["M5", 31.932, 75.088], ["M5", 31.932, 79.408], ["M5", 31.932, 83.728], ["M5", 31.932, 88.048], ["M5", 31.932, 92.368], ["M5", 31.932, 96.688], ["M5", 31.932, 101.008], ["M5", 31.932, 105.328], ["M5", 31.932, 109.648], ["M5", 31.932, 113.968], ["M5", 31.932, 118.288], ["M5", 34.632, 1.648], ["M5", 34.632, 5.968], ["M5", 34.632, 10.288], ["M5", 34.632, 14.608], ["M5", 34.632, 18.928], ["M5", 34.632, 23.248], ["M5", 34.632, 27.568], ["M5", 34.632, 31.888], ["M5", 34.632, 36.208], ["M5", 34.632, 40.528], ["M5", 34.632, 44.848], ["M5", 34.632, 49.168], ["M5", 34.632, 53.488], ["M5", 34.632, 57.808], ["M5", 34.632, 62.128], ["M5", 34.632, 66.448], ["M5", 34.632, 70.768], ["M5", 34.632, 75.088], ["M5", 34.632, 79.408], ["M5", 34.632, 83.728], ["M5", 34.632, 88.048], ["M5", 34.632, 92.368], ["M5", 34.632, 96.688], ["M5", 34.632, 101.008], ["M5", 34.632, 105.328], ["M5", 34.632, 109.648], ["M5", 34.632, 113.968], ["M5", 34.632, 118.288], ["M5", 37.332, 1.648], ["M5", 37.332, 5.968], ["M5", 37.332, 10.288], ["M5", 37.332, 14.608], ["M5", 37.332, 18.928], ["M5", 37.332, 23.248], ["M5", 37.332, 27.568], ["M5", 37.332, 31.888], ["M5", 37.332, 36.208], ["M5", 37.332, 40.528], ["M5", 37.332, 44.848], ["M5", 37.332, 49.168], ["M5", 37.332, 53.488], ["M5", 37.332, 57.808], ["M5", 37.332, 62.128], ["M5", 37.332, 66.448], ["M5", 37.332, 70.768], ["M5", 37.332, 75.088], ["M5", 37.332, 79.408], ["M5", 37.332, 83.728], ["M5", 37.332, 88.048], ["M5", 37.332, 92.368], ["M5", 37.332, 96.688], ["M5", 37.332, 101.008], ["M5", 37.332, 105.328], ["M5", 37.332, 109.648], ["M5", 37.332, 113.968], ["M5", 37.332, 118.288], ["M5", 40.032, 1.648], ["M5", 40.032, 5.968], ["M5", 40.032, 10.288], ["M5", 40.032, 14.608], ["M5", 40.032, 18.928], ["M5", 40.032, 23.248], ["M5", 40.032, 27.568], ["M5", 40.032, 31.888], ["M5", 40.032, 36.208], ["M5", 40.032, 40.528], ["M5", 40.032, 44.848], ["M5", 40.032, 49.168], ["M5", 40.032, 53.488], ["M5", 40.032, 57.808], ["M5", 40.032, 62.128], ["M5", 40.032, 66.448], ["M5", 40.032, 70.768], ["M5", 40.032, 75.088], ["M5", 40.032, 79.408], ["M5", 40.032, 83.728], ["M5", 40.032, 88.048], ["M5", 40.032, 92.368], ["M5", 40.032, 96.688], ["M5", 40.032, 101.008], ["M5", 40.032, 105.328], ["M5", 40.032, 109.648], ["M5", 40.032, 113.968], ["M5", 40.032, 118.288], ["M5", 42.732, 1.648], ["M5", 42.732, 5.968], ["M5", 42.732, 10.288], ["M5", 42.732, 14.608], ["M5", 42.732, 18.928], ["M5", 42.732, 23.248], ["M5", 42.732, 27.568], ["M5", 42.732, 31.888], ["M5", 42.732, 36.208], ["M5", 42.732, 40.528], ["M5", 42.732, 44.848], ["M5", 42.732, 49.168], ["M5", 42.732, 53.488], ["M5", 42.732, 57.808], ["M5", 42.732, 62.128], ["M5", 42.732, 66.448], ["M5", 42.732, 70.768], ["M5", 42.732, 75.088], ["M5", 42.732, 79.408], ["M5", 42.732, 83.728], ["M5", 42.732, 88.048], ["M5", 42.732, 92.368], ["M5", 42.732, 96.688], ["M5", 42.732, 101.008], ["M5", 42.732, 105.328], ["M5", 42.732, 109.648], ["M5", 42.732, 113.968], ["M5", 42.732, 118.288], ["M5", 45.432, 1.648], ["M5", 45.432, 5.968], ["M5", 45.432, 10.288], ["M5", 45.432, 14.608], ["M5", 45.432, 18.928], ["M5", 45.432, 23.248], ["M5", 45.432, 27.568], ["M5", 45.432, 31.888], ["M5", 45.432, 36.208], ["M5", 45.432, 40.528], ["M5", 45.432, 44.848], ["M5", 45.432, 49.168], ["M5", 45.432, 53.488], ["M5", 45.432, 57.808], ["M5", 45.432, 62.128], ["M5", 45.432, 66.448], ["M5", 45.432, 70.768], ["M5", 45.432, 75.088], ["M5", 45.432, 79.408], ["M5", 45.432, 83.728], ["M5", 45.432, 88.048], ["M5", 45.432, 92.368], ["M5", 45.432, 96.688], ["M5", 45.432, 101.008], ["M5", 45.432, 105.328], ["M5", 45.432, 109.648], ["M5", 45.432, 113.968], ["M5", 45.432, 118.288], ["M5", 48.132, 1.648], ["M5", 48.132, 5.968], ["M5", 48.132, 10.288], ["M5", 48.132, 14.608], ["M5", 48.132, 18.928], ["M5", 48.132, 23.248], ["M5", 48.132, 27.568], ["M5", 48.132, 31.888], ["M5", 48.132, 36.208], ["M5", 48.132, 40.528], ["M5", 48.132, 44.848], ["M5", 48.132, 49.168], ["M5", 48.132, 53.488], ["M5", 48.132, 57.808], ["M5", 48.132, 62.128], ["M5", 48.132, 66.448], ["M5", 48.132, 70.768], ["M5", 48.132, 75.088], ["M5", 48.132, 79.408], ["M5", 48.132, 83.728], ["M5", 48.132, 88.048], ["M5", 48.132, 92.368], ["M5", 48.132, 96.688], ["M5", 48.132, 101.008], ["M5", 48.132, 105.328], ["M5", 48.132, 109.648], ["M5", 48.132, 113.968], ["M5", 48.132, 118.288], ["M5", 50.832, 1.648], ["M5", 50.832, 5.968], ["M5", 50.832, 10.288], ["M5", 50.832, 14.608], ["M5", 50.832, 18.928], ["M5", 50.832, 23.248], ["M5", 50.832, 27.568], ["M5", 50.832, 31.888], ["M5", 50.832, 36.208], ["M5", 50.832, 40.528], ["M5", 50.832, 44.848], ["M5", 50.832, 49.168], ["M5", 50.832, 53.488], ["M5", 50.832, 57.808], ["M5", 50.832, 62.128], ["M5", 50.832, 66.448], ["M5", 50.832, 70.768], ["M5", 50.832, 75.088], ["M5", 50.832, 79.408], ["M5", 50.832, 83.728], ["M5", 50.832, 88.048], ["M5", 50.832, 92.368], ["M5", 50.832, 96.688], ["M5", 50.832, 101.008], ["M5", 50.832, 105.328], ["M5", 50.832, 109.648], ["M5", 50.832, 113.968], ["M5", 50.832, 118.288], ["M5", 53.532, 1.648], ["M5", 53.532, 5.968], ["M5", 53.532, 10.288], ["M5", 53.532, 14.608], ["M5", 53.532, 18.928], ["M5", 53.532, 23.248], ["M5", 53.532, 27.568], ["M5", 53.532, 31.888], ["M5", 53.532, 36.208], ["M5", 53.532, 40.528], ["M5", 53.532, 44.848], ["M5", 53.532, 49.168], ["M5", 53.532, 53.488], ["M5", 53.532, 57.808], ["M5", 53.532, 62.128], ["M5", 53.532, 66.448], ["M5", 53.532, 70.768], ["M5", 53.532, 75.088], ["M5", 53.532, 79.408], ["M5", 53.532, 83.728], ["M5", 53.532, 88.048], ["M5", 53.532, 92.368], ["M5", 53.532, 96.688], ["M5", 53.532, 101.008], ["M5", 53.532, 105.328], ["M5", 53.532, 109.648], ["M5", 53.532, 113.968], ["M5", 53.532, 118.288], ["M5", 56.232, 1.648], ["M5", 56.232, 5.968], ["M5", 56.232, 10.288], ["M5", 56.232, 14.608], ["M5", 56.232, 18.928], ["M5", 56.232, 23.248], ["M5", 56.232, 27.568], ["M5", 56.232, 31.888], ["M5", 56.232, 36.208], ["M5", 56.232, 40.528], ["M5", 56.232, 44.848], ["M5", 56.232, 49.168], ["M5", 56.232, 53.488], ["M5", 56.232, 57.808], ["M5", 56.232, 62.128], ["M5", 56.232, 66.448], ["M5", 56.232, 70.768], ["M5", 56.232, 75.088], ["M5", 56.232, 79.408], ["M5", 56.232, 83.728], ["M5", 56.232, 88.048], ["M5", 56.232, 92.368], ["M5", 56.232, 96.688], ["M5", 56.232, 101.008], ["M5", 56.232, 105.328], ["M5", 56.232, 109.648], ["M5", 56.232, 113.968], ["M5", 56.232, 118.288], ["M5", 58.932, 1.648], ["M5", 58.932, 5.968], ["M5", 58.932, 10.288], ["M5", 58.932, 14.608], ["M5", 58.932, 18.928], ["M5", 58.932, 23.248], ["M5", 58.932, 27.568], ["M5", 58.932, 31.888], ["M5", 58.932, 36.208], ["M5", 58.932, 40.528], ["M5", 58.932, 44.848], ["M5", 58.932, 49.168], ["M5", 58.932, 53.488], ["M5", 58.932, 57.808], ["M5", 58.932, 62.128], ["M5", 58.932, 66.448], ["M5", 58.932, 70.768], ["M5", 58.932, 75.088], ["M5", 58.932, 79.408], ["M5", 58.932, 83.728], ["M5", 58.932, 88.048], ["M5", 58.932, 92.368], ["M5", 58.932, 96.688], ["M5", 58.932, 101.008], ["M5", 58.932, 105.328], ["M5", 58.932, 109.648], ["M5", 58.932, 113.968], ["M5", 58.932, 118.288], ["M5", 61.632, 1.648], ["M5", 61.632, 5.968], ["M5", 61.632, 10.288], ["M5", 61.632, 14.608], ["M5", 61.632, 18.928], ["M5", 61.632, 23.248], ["M5", 61.632, 27.568], ["M5", 61.632, 31.888], ["M5", 61.632, 36.208], ["M5", 61.632, 40.528], ["M5", 61.632, 44.848], ["M5", 61.632, 49.168], ["M5", 61.632, 53.488], ["M5", 61.632, 57.808], ["M5", 61.632, 62.128], ["M5", 61.632, 66.448], ["M5", 61.632, 70.768], ["M5", 61.632, 75.088], ["M5", 61.632, 79.408], ["M5", 61.632, 83.728], ["M5", 61.632, 88.048], ["M5", 61.632, 92.368], ["M5", 61.632, 96.688], ["M5", 61.632, 101.008], ["M5", 61.632, 105.328], ["M5", 61.632, 109.648], ["M5", 61.632, 113.968], ["M5", 61.632, 118.288], ["M5", 64.332, 1.648], ["M5", 64.332, 5.968], ["M5", 64.332, 10.288], ["M5", 64.332, 14.608], ["M5", 64.332, 18.928], ["M5", 64.332, 23.248], ["M5", 64.332, 27.568], ["M5", 64.332, 31.888], ["M5", 64.332, 36.208], ["M5", 64.332, 40.528], ["M5", 64.332, 44.848], ["M5", 64.332, 49.168], ["M5", 64.332, 53.488], ["M5", 64.332, 57.808], ["M5", 64.332, 62.128], ["M5", 64.332, 66.448], ["M5", 64.332, 70.768], ["M5", 64.332, 75.088], ["M5", 64.332, 79.408], ["M5", 64.332, 83.728], ["M5", 64.332, 88.048], ["M5", 64.332, 92.368], ["M5", 64.332, 96.688], ["M5", 64.332, 101.008], ["M5", 64.332, 105.328], ["M5", 64.332, 109.648], ["M5", 64.332, 113.968], ["M5", 64.332, 118.288], ["M5", 67.032, 1.648], ["M5", 67.032, 5.968], ["M5", 67.032, 10.288], ["M5", 67.032, 14.608], ["M5", 67.032, 18.928], ["M5", 67.032, 23.248], ["M5", 67.032, 27.568], ["M5", 67.032, 31.888], ["M5", 67.032, 36.208], ["M5", 67.032, 40.528], ["M5", 67.032, 44.848], ["M5", 67.032, 49.168], ["M5", 67.032, 53.488], ["M5", 67.032, 57.808], ["M5", 67.032, 62.128], ["M5", 67.032, 66.448], ["M5", 67.032, 70.768], ["M5", 67.032, 75.088], ["M5", 67.032, 79.408], ["M5", 67.032, 83.728], ["M5", 67.032, 88.048], ["M5", 67.032, 92.368], ["M5", 67.032, 96.688], ["M5", 67.032, 101.008], ["M5", 67.032, 105.328], ["M5", 67.032, 109.648], ["M5", 67.032, 113.968], ["M5", 67.032, 118.288], ["M5", 69.732, 1.648], ["M5", 69.732, 5.968], ["M5", 69.732, 10.288], ["M5", 69.732, 14.608], ["M5", 69.732, 18.928], ["M5", 69.732, 23.248], ["M5", 69.732, 27.568], ["M5", 69.732, 31.888], ["M5", 69.732, 36.208], ["M5", 69.732, 40.528], ["M5", 69.732, 44.848], ["M5", 69.732, 49.168], ["M5", 69.732, 53.488], ["M5", 69.732, 57.808], ["M5", 69.732, 62.128], ["M5", 69.732, 66.448], ["M5", 69.732, 70.768], ["M5", 69.732, 75.088], ["M5", 69.732, 79.408], ["M5", 69.732, 83.728], ["M5", 69.732, 88.048], ["M5", 69.732, 92.368], ["M5", 69.732, 96.688], ["M5", 69.732, 101.008], ["M5", 69.732, 105.328], ["M5", 69.732, 109.648], ["M5", 69.732, 113.968], ["M5", 69.732, 118.288], ["M5", 72.432, 1.648], ["M5", 72.432, 5.968], ["M5", 72.432, 10.288], ["M5", 72.432, 14.608], ["M5", 72.432, 18.928], ["M5", 72.432, 23.248], ["M5", 72.432, 27.568], ["M5", 72.432, 31.888], ["M5", 72.432, 36.208], ["M5", 72.432, 40.528], ["M5", 72.432, 44.848], ["M5", 72.432, 49.168], ["M5", 72.432, 53.488], ["M5", 72.432, 57.808], ["M5", 72.432, 62.128], ["M5", 72.432, 66.448], ["M5", 72.432, 70.768], ["M5", 72.432, 75.088], ["M5", 72.432, 79.408], ["M5", 72.432, 83.728], ["M5", 72.432, 88.048], ["M5", 72.432, 92.368], ["M5", 72.432, 96.688], ["M5", 72.432, 101.008], ["M5", 72.432, 105.328], ["M5", 72.432, 109.648], ["M5", 72.432, 113.968], ["M5", 72.432, 118.288], ["M5", 75.132, 1.648], ["M5", 75.132, 5.968], ["M5", 75.132, 10.288], ["M5", 75.132, 14.608], ["M5", 75.132, 18.928], ["M5", 75.132, 23.248], ["M5", 75.132, 27.568], ["M5", 75.132, 31.888], ["M5", 75.132, 36.208], ["M5", 75.132, 40.528], ["M5", 75.132, 44.848], ["M5", 75.132, 49.168], ["M5", 75.132, 53.488], ["M5", 75.132, 57.808], ["M5", 75.132, 62.128], ["M5", 75.132, 66.448], ["M5", 75.132, 70.768], ["M5", 75.132, 75.088], ["M5", 75.132, 79.408], ["M5", 75.132, 83.728], ["M5", 75.132, 88.048], ["M5", 75.132, 92.368], ["M5", 75.132, 96.688], ["M5", 75.132, 101.008], ["M5", 75.132, 105.328], ["M5", 75.132, 109.648], ["M5", 75.132, 113.968], ["M5", 75.132, 118.288], ["M5", 77.832, 1.648], ["M5", 77.832, 5.968], ["M5", 77.832, 10.288], ["M5", 77.832, 14.608], ["M5", 77.832, 18.928], ["M5", 77.832, 23.248], ["M5", 77.832, 27.568], ["M5", 77.832, 31.888], ["M5", 77.832, 36.208], ["M5", 77.832, 40.528], ["M5", 77.832, 44.848], ["M5", 77.832, 49.168], ["M5", 77.832, 53.488], ["M5", 77.832, 57.808], ["M5", 77.832, 62.128], ["M5", 77.832, 66.448], ["M5", 77.832, 70.768], ["M5", 77.832, 75.088], ["M5", 77.832, 79.408], ["M5", 77.832, 83.728], ["M5", 77.832, 88.048], ["M5", 77.832, 92.368], ["M5", 77.832, 96.688], ["M5", 77.832, 101.008], ["M5", 77.832, 105.328], ["M5", 77.832, 109.648], ["M5", 77.832, 113.968], ["M5", 77.832, 118.288], ["M5", 80.532, 1.648], ["M5", 80.532, 5.968], ["M5", 80.532, 10.288], ["M5", 80.532, 14.608], ["M5", 80.532, 18.928], ["M5", 80.532, 23.248], ["M5", 80.532, 27.568], ["M5", 80.532, 31.888], ["M5", 80.532, 36.208], ["M5", 80.532, 40.528], ["M5", 80.532, 44.848], ["M5", 80.532, 49.168], ["M5", 80.532, 53.488], ["M5", 80.532, 57.808], ["M5", 80.532, 62.128], ["M5", 80.532, 66.448], ["M5", 80.532, 70.768], ["M5", 80.532, 75.088], ["M5", 80.532, 79.408], ["M5", 80.532, 83.728], ["M5", 80.532, 88.048], ["M5", 80.532, 92.368], ["M5", 80.532, 96.688], ["M5", 80.532, 101.008], ["M5", 80.532, 105.328], ["M5", 80.532, 109.648], ["M5", 80.532, 113.968], ["M5", 80.532, 118.288], ["M5", 83.232, 1.648], ["M5", 83.232, 5.968], ["M5", 83.232, 10.288], ["M5", 83.232, 14.608], ["M5", 83.232, 18.928], ["M5", 83.232, 23.248], ["M5", 83.232, 27.568], ["M5", 83.232, 31.888], ["M5", 83.232, 36.208], ["M5", 83.232, 40.528], ["M5", 83.232, 44.848], ["M5", 83.232, 49.168], ["M5", 83.232, 53.488], ["M5", 83.232, 57.808], ["M5", 83.232, 62.128], ["M5", 83.232, 66.448], ["M5", 83.232, 70.768], ["M5", 83.232, 75.088], ["M5", 83.232, 79.408], ["M5", 83.232, 83.728], ["M5", 83.232, 88.048], ["M5", 83.232, 92.368], ["M5", 83.232, 96.688], ["M5", 83.232, 101.008], ["M5", 83.232, 105.328], ["M5", 83.232, 109.648], ["M5", 83.232, 113.968], ["M5", 83.232, 118.288]]
sources.VSS = [["M5", 2.040, 2.032], ["M5", 2.040, 6.352], ["M5", 2.040, 10.672], ["M5", 2.040, 14.992], ["M5", 2.040, 19.312], ["M5", 2.040, 23.632], ["M5", 2.040, 27.952], ["M5", 2.040, 32.272], ["M5", 2.040, 36.592], ["M5", 2.040, 40.912], ["M5", 2.040, 45.232], ["M5", 2.040, 49.552], ["M5", 2.040, 53.872], ["M5", 2.040, 58.192], ["M5", 2.040, 62.512], ["M5", 2.040, 66.832], ["M5", 2.040, 71.152], ["M5", 2.040, 75.472], ["M5", 2.040, 79.792], ["M5", 2.040, 84.112], ["M5", 2.040, 88.432], ["M5", 2.040, 92.752], ["M5", 2.040, 97.072], ["M5", 2.040, 101.392], ["M5", 2.040, 105.712], ["M5", 2.040, 110.032], ["M5", 2.040, 114.352], ["M5", 2.040, 118.672], ["M5", 4.740, 2.032], ["M5", 4.740, 6.352], ["M5", 4.740, 10.672], ["M5", 4.740, 14.992], ["M5", 4.740, 19.312], ["M5", 4.740, 23.632], ["M5", 4.740, 27.952], ["M5", 4.740, 32.272], ["M5", 4.740, 36.592], ["M5", 4.740, 40.912], ["M5", 4.740, 45.232], ["M5", 4.740, 49.552], ["M5", 4.740, 53.872], ["M5", 4.740, 58.192], ["M5", 4.740, 62.512], ["M5", 4.740, 66.832], ["M5", 4.740, 71.152], ["M5", 4.740, 75.472], ["M5", 4.740, 79.792], ["M5", 4.740, 84.112], ["M5", 4.740, 88.432], ["M5", 4.740, 92.752], ["M5", 4.740, 97.072], ["M5", 4.740, 101.392], ["M5", 4.740, 105.712], ["M5", 4.740, 110.032], ["M5", 4.740, 114.352], ["M5", 4.740, 118.672], ["M5", 7.440, 2.032], ["M5", 7.440, 6.352], ["M5", 7.440, 10.672], ["M5", 7.440, 14.992], ["M5", 7.440, 19.312], ["M5", 7.440, 23.632], ["M5", 7.440, 27.952], ["M5", 7.440, 32.272], ["M5", 7.440, 36.592], ["M5", 7.440, 40.912], ["M5", 7.440, 45.232], ["M5", 7.440, 49.552], ["M5", 7.440, 53.872], ["M5", 7.440, 58.192], ["M5", 7.440, 62.512], ["M5", 7.440, 66.832], ["M5", 7.440, 71.152], ["M5", 7.440, 75.472], ["M5", 7.440, 79.792], ["M5", 7.440, 84.112], ["M5", 7.440, 88.432], ["M5", 7.440, 92.752], ["M5", 7.440, 97.072], ["M5", 7.440, 101.392], ["M5", 7.440, 105.712], ["M5", 7.440, 110.032], ["M5", 7.440, 114.352], ["M5", 7.440, 118.672], ["M5", 10.140, 2.032], ["M5", 10.140, 6.352], ["M5", 10.140, 10.672], ["M5", 10.140, 14.992], ["M5", 10.140, 19.312], ["M5", 10.140, 23.632], ["M5", 10.140, 27.952], ["M5", 10.140, 32.272], ["M5", 10.140, 36.592], ["M5", 10.140, 40.912], ["M5", 10.140, 45.232], ["M5", 10.140, 49.552], ["M5", 10.140, 53.872], ["M5", 10.140, 58.192], ["M5", 10.140, 62.512], ["M5", 10.140, 66.832], ["M5", 10.140, 71.152], ["M5", 10.140, 75.472], ["M5", 10.140, 79.792], ["M5", 10.140, 84.112], ["M5", 10.140, 88.432], ["M5", 10.140, 92.752], ["M5", 10.140, 97.072], ["M5", 10.140, 101.392], ["M5", 10.140, 105.712], ["M5", 10.140, 110.032], ["M5", 10.140, 114.352], ["M5", 10.140, 118.672], ["M5", 12.840, 2.032], ["M5", 12.840, 6.352], ["M5", 12.840, 10.672], ["M5", 12.840, 14.992], ["M5", 12.840, 19.312], ["M5", 12.840, 23.632], ["M5", 12.840, 27.952], ["M5", 12.840, 32.272], ["M5", 12.840, 36.592], ["M5", 12.840, 40.912], ["M5", 12.840, 45.232], ["M5", 12.840, 49.552], ["M5", 12.840, 53.872], ["M5", 12.840, 58.192], ["M5", 12.840, 62.512], ["M5", 12.840, 66.832], ["M5", 12.840, 71.152], ["M5", 12.840, 75.472], ["M5", 12.840, 79.792], ["M5", 12.840, 84.112], ["M5", 12.840, 88.432], ["M5", 12.840, 92.752], ["M5", 12.840, 97.072], ["M5", 12.840, 101.392], ["M5", 12.840, 105.712], ["M5", 12.840, 110.032], ["M5", 12.840, 114.352], ["M5", 12.840, 118.672], ["M5", 15.540, 2.032], ["M5", 15.540, 6.352], ["M5", 15.540, 10.672], ["M5", 15.540, 14.992], ["M5", 15.540, 19.312], ["M5", 15.540, 23.632], ["M5", 15.540, 27.952], ["M5", 15.540, 32.272], ["M5", 15.540, 36.592], ["M5", 15.540, 40.912], ["M5", 15.540, 45.232], ["M5", 15.540, 49.552], ["M5", 15.540, 53.872], ["M5", 15.540, 58.192], ["M5", 15.540, 62.512], ["M5", 15.540, 66.832], ["M5", 15.540, 71.152], ["M5", 15.540, 75.472], ["M5", 15.540, 79.792], ["M5", 15.540, 84.112], ["M5", 15.540, 88.432], ["M5", 15.540, 92.752], ["M5", 15.540, 97.072], ["M5", 15.540, 101.392], ["M5", 15.540, 105.712], ["M5", 15.540, 110.032], ["M5", 15.540, 114.352], ["M5", 15.540, 118.672], ["M5", 18.240, 2.032], ["M5", 18.240, 6.352], ["M5", 18.240, 10.672], ["M5", 18.240, 14.992], ["M5", 18.240, 19.312], ["M5", 18.240, 23.632], ["M5", 18.240, 27.952], ["M5", 18.240, 32.272], ["M5", 18.240, 36.592], ["M5", 18.240, 40.912], ["M5", 18.240, 45.232], ["M5", 18.240, 49.552], ["M5", 18.240, 53.872], ["M5", 18.240, 58.192], ["M5", 18.240, 62.512], ["M5", 18.240, 66.832], ["M5", 18.240, 71.152], ["M5", 18.240, 75.472], ["M5", 18.240, 79.792], ["M5", 18.240, 84.112], ["M5", 18.240, 88.432], ["M5", 18.240, 92.752], ["M5", 18.240, 97.072], ["M5", 18.240, 101.392], ["M5", 18.240, 105.712], ["M5", 18.240, 110.032], ["M5", 18.240, 114.352], ["M5", 18.240, 118.672], ["M5", 20.940, 2.032], ["M5", 20.940, 6.352], ["M5", 20.940, 10.672], ["M5", 20.940, 14.992], ["M5", 20.940, 19.312], ["M5", 20.940, 23.632], ["M5", 20.940, 27.952], ["M5", 20.940, 32.272], ["M5", 20.940, 36.592], ["M5", 20.940, 40.912], ["M5", 20.940, 45.232], ["M5", 20.940, 49.552], ["M5", 20.940, 53.872], ["M5", 20.940, 58.192], ["M5", 20.940, 62.512], ["M5", 20.940, 66.832], ["M5", 20.940, 71.152], ["M5", 20.940, 75.472], ["M5", 20.940, 79.792], ["M5", 20.940, 84.112], ["M5", 20.940, 88.432], ["M5", 20.940, 92.752], ["M5", 20.940, 97.072], ["M5", 20.940, 101.392], ["M5", 20.940, 105.712], ["M5", 20.940, 110.032], ["M5", 20.940, 114.352], ["M5", 20.940, 118.672], ["M5", 23.640, 2.032], ["M5", 23.640, 6.352], ["M5", 23.640, 10.672], ["M5", 23.640, 14.992], ["M5", 23.640, 19.312], ["M5", 23.640, 23.632], ["M5", 23.640, 27.952], ["M5", 23.640, 32.272], ["M5", 23.640, 36.592], ["M5", 23.640, 40.912], ["M5", 23.640, 45.232], ["M5", 23.640, 49.552], ["M5", 23.640, 53.872], ["M5", 23.640, 58.192], ["M5", 23.640, 62.512], ["M5", 23.640, 66.832], ["M5", 23.640, 71.152], ["M5", 23.640, 75.472], ["M5", 23.640, 79.792], ["M5", 23.640, 84.112], ["M5", 23.640, 88.432], ["M5", 23.640, 92.752], ["M5", 23.640, 97.072], ["M5", 23.640, 101.392], ["M5", 23.640, 105.712], ["M5", 23.640, 110.032], ["M5", 23.640, 114.352], ["M5", 23.640, 118.672], ["M5", 26.340, 2.032], ["M5", 26.340, 6.352], ["M5", 26.340, 10.672], ["M5", 26.340, 14.992], ["M5", 26.340, 19.312], ["M5", 26.340, 23.632], ["M5", 26.340, 27.952], ["M5", 26.340, 32.272], ["M5", 26.340, 36.592], ["M5", 26.340, 40.912], ["M5", 26.340, 45.232], ["M5", 26.340, 49.552], ["M5", 26.340, 53.872], ["M5", 26.340, 58.192], ["M5", 26.340, 62.512], ["M5", 26.340, 66.832], ["M5", 26.340, 71.152], ["M5", 26.340, 75.472], ["M5", 26.340, 79.792], ["M5", 26.340, 84.112], ["M5", 26.340, 88.432], ["M5", 26.340, 92.752], ["M5", 26.340, 97.072], ["M5", 26.340, 101.392], ["M5", 26.340, 105.712], ["M5", 26.340, 110.032], ["M5", 26.340, 114.352], ["M5", 26.340, 118.672], ["M5", 29.040, 2.032], ["M5", 29.040, 6.352], ["M5", 29.040, 10.672], ["M5", 29.040, 14.992], ["M5", 29.040, 19.312], ["M5", 29.040, 23.632], ["M5", 29.040, 27.952], ["M5", 29.040, 32.272], ["M5", 29.040, 36.592], ["M5", 29.040, 40.912], ["M5", 29.040, 45.232], ["M5", 29.040, 49.552], ["M5", 29.040, 53.872], ["M5", 29.040, 58.192], ["M5", 29.040, 62.512], ["M5", 29.040, 66.832], ["M5", 29.040, 71.152], ["M5", 29.040, 75.472], ["M5", 29.040, 79.792], ["M5", 29.040, 84.112], ["M5", 29.040, 88.432], ["M5", 29.040, 92.752], ["M5", 29.040, 97.072], ["M5", 29.040, 101.392], ["M5", 29.040, 105.712], ["M5", 29.040, 110.032], ["M5", 29.040, 114.352], ["M5", 29.040, 118.672], ["M5", 31.740, 2.032], ["M5", 31.740, 6.352], ["M5", 31.740, 10.672], ["M5", 31.740, 14.992], ["M5", 31.740, 19.312], ["M5", 31.740, 23.632], ["M5", 31.740, 27.952], ["M5", 31.740, 32.272], ["M5", 31.740, 36.592], ["M5", 31.740, 40.912], ["M5", 31.740, 45.232], ["M5", 31.740, 49.552], ["M5", 31.740, 53.872], ["M5", 31.740, 58.192], ["M5", 31.740, 62.512], ["M5", 31.740, 66.832], ["M5", 31.740, 71.152], ["M5", 31.740, 75.472], ["M5", 31.740, 79.792], ["M5", 31.740, 84.112], ["M5", 31.740, 88.432], ["M5", 31.740, 92.752], ["M5", 31.740, 97.072], ["M5", 31.740, 101.392], ["M5", 31.740, 105.712], ["M5", 31.740, 110.032], ["M5", 31.740, 114.352], ["M5", 31.740, 118.672], ["M5", 34.440, 2.032], ["M5", 34.440, 6.352], ["M5", 34.440, 10.672], ["M5", 34.440, 14.992], ["M5", 34.440, 19.312], ["M5", 34.440, 23.632], ["M5", 34.440, 27.952], ["M5", 34.440, 32.272], ["M5", 34.440, 36.592], ["M5", 34.440, 40.912], ["M5", 34.440, 45.232], ["M5", 34.440, 49.552], ["M5", 34.440, 53.872], ["M5", 34.440, 58.192], ["M5", 34.440, 62.512], ["M5", 34.440, 66.832], ["M5", 34.440, 71.152], ["M5", 34.440, 75.472], ["M5", 34.440, 79.792], ["M5", 34.440, 84.112], ["M5", 34.440, 88.432], ["M5", 34.440, 92.752], ["M5", 34.440, 97.072], ["M5", 34.440, 101.392], ["M5", 34.440, 105.712], ["M5", 34.440, 110.032], ["M5", 34.440, 114.352], ["M5", 34.440, 118.672], ["M5", 37.140, 2.032], ["M5", 37.140, 6.352], ["M5", 37.140, 10.672], ["M5", 37.140, 14.992], ["M5", 37.140, 19.312], ["M5", 37.140, 23.632], ["M5", 37.140, 27.952], ["M5", 37.140, 32.272], ["M5", 37.140, 36.592], ["M5", 37.140, 40.912], ["M5", 37.140, 45.232], ["M5", 37.140, 49.552], ["M5", 37.140, 53.872], ["M5", 37.140, 58.192], ["M5", 37.140, 62.512], ["M5", 37.140, 66.832], ["M5", 37.140, 71.152], ["M5", 37.140, 75.472], ["M5", 37.140, 79.792], ["M5", 37.140, 84.112], ["M5", 37.140, 88.432], ["M5", 37.140, 92.752], ["M5", 37.140, 97.072], ["M5", 37.140, 101.392], ["M5", 37.140, 105.712], ["M5", 37.140, 110.032], ["M5", 37.140, 114.352], ["M5", 37.140, 118.672], ["M5", 39.840, 2.032], ["M5", 39.840, 6.352], ["M5", 39.840, 10.672], ["M5", 39.840, 14.992], ["M5", 39.840, 19.312], ["M5", 39.840, 23.632], ["M5", 39.840, 27.952], ["M5", 39.840, 32.272], ["M5", 39.840, 36.592], ["M5", 39.840, 40.912], ["M5", 39.840, 45.232], ["M5", 39.840, 49.552], ["M5", 39.840, 53.872], ["M5", 39.840, 58.192], ["M5", 39.840, 62.512], ["M5", 39.840, 66.832], ["M5", 39.840, 71.152], ["M5", 39.840, 75.472], ["M5", 39.840, 79.792], ["M5", 39.840, 84.112], ["M5", 39.840, 88.432], ["M5", 39.840, 92.752], ["M5", 39.840, 97.072], ["M5", 39.840, 101.392], ["M5", 39.840, 105.712], ["M5", 39.840, 110.032], ["M5", 39.840, 114.352], ["M5", 39.840, 118.672], ["M5", 42.540, 2.032], ["M5", 42.540, 6.352], ["M5", 42.540, 10.672], ["M5", 42.540, 14.992], ["M5", 42.540, 19.312], ["M5", 42.540, 23.632], ["M5", 42.540, 27.952], ["M5", 42.540, 32.272], ["M5", 42.540, 36.592], ["M5", 42.540, 40.912], ["M5", 42.540, 45.232], ["M5", 42.540, 49.552], ["M5", 42.540, 53.872], ["M5", 42.540, 58.192], ["M5", 42.540, 62.512], ["M5", 42.540, 66.832], ["M5", 42.540, 71.152], ["M5", 42.540, 75.472], ["M5", 42.540, 79.792], ["M5", 42.540, 84.112], ["M5", 42.540, 88.432], ["M5", 42.540, 92.752], ["M5", 42.540, 97.072], ["M5", 42.540, 101.392], ["M5", 42.540, 105.712], ["M5", 42.540, 110.032], ["M5", 42.540, 114.352], ["M5", 42.540, 118.672], ["M5", 45.240, 2.032], ["M5", 45.240, 6.352], ["M5", 45.240, 10.672], ["M5", 45.240, 14.992], ["M5", 45.240, 19.312], ["M5", 45.240, 23.632], ["M5", 45.240, 27.952], ["M5", 45.240, 32.272], ["M5", 45.240, 36.592], ["M5", 45.240, 40.912], ["M5", 45.240, 45.232], ["M5", 45.240, 49.552], ["M5", 45.240, 53.872], ["M5", 45.240, 58.192], ["M5", 45.240, 62.512], ["M5", 45.240, 66.832], ["M5", 45.240, 71.152], ["M5", 45.240, 75.472], ["M5", 45.240, 79.792], ["M5", 45.240, 84.112], ["M5", 45.240, 88.432], ["M5", 45.240, 92.752], ["M5", 45.240, 97.072], ["M5", 45.240, 101.392], ["M5", 45.240, 105.712], ["M5", 45.240, 110.032], ["M5", 45.240, 114.352], ["M5", 45.240, 118.672], ["M5", 47.940, 2.032], ["M5", 47.940, 6.352], ["M5", 47.940, 10.672], ["M5", 47.940, 14.992], ["M5", 47.940, 19.312], ["M5", 47.940, 23.632], ["M5", 47.940, 27.952], ["M5", 47.940, 32.272], ["M5", 47.940, 36.592], ["M5", 47.940, 40.912], ["M5", 47.940, 45.232], ["M5", 47.940, 49.552], ["M5", 47.940, 53.872], ["M5", 47.940, 58.192], ["M5", 47.940, 62.512], ["M5", 47.940, 66.832], ["M5", 47.940, 71.152], ["M5", 47.940, 75.472], ["M5", 47.940, 79.792], ["M5", 47.940, 84.112], ["M5", 47.940, 88.432], ["M5", 47.940, 92.752], ["M5", 47.940, 97.072], ["M5", 47.940, 101.392], ["M5", 47.940, 105.712], ["M5", 47.940, 110.032], ["M5", 47.940, 114.352], ["M5", 47.940, 118.672], ["M5", 50.640, 2.032], ["M5", 50.640, 6.352], ["M5", 50.640, 10.672], ["M5", 50.640, 14.992], ["M5", 50.640, 19.312], ["M5", 50.640, 23.632], ["M5", 50.640, 27.952], ["M5", 50.640, 32.272], ["M5", 50.640, 36.592], ["M5", 50.640, 40.912], ["M5", 50.640, 45.232], ["M5", 50.640, 49.552], ["M5", 50.640, 53.872], ["M5", 50.640, 58.192], ["M5", 50.640, 62.512], ["M5", 50.640, 66.832], ["M5", 50.640, 71.152], ["M5", 50.640, 75.472], ["M5", 50.640, 79.792], ["M5", 50.640, 84.112], ["M5", 50.640, 88.432], ["M5", 50.640, 92.752], ["M5", 50.640, 97.072], ["M5", 50.640, 101.392], ["M5", 50.640, 105.712], ["M5", 50.640, 110.032], ["M5", 50.640, 114.352], ["M5", 50.640, 118.672], ["M5", 53.340, 2.032], ["M5", 53.340, 6.352], ["M5", 53.340, 10.672], ["M5", 53.340, 14.992], ["M5", 53.340, 19.312], ["M5", 53.340, 23.632], ["M5", 53.340, 27.952], ["M5", 53.340, 32.272], ["M5", 53.340, 36.592], ["M5", 53.340, 40.912], ["M5", 53.340, 45.232], ["M5", 53.340, 49.552], ["M5", 53.340, 53.872], ["M5", 53.340, 58.192], ["M5", 53.340, 62.512], ["M5", 53.340, 66.832], ["M5", 53.340, 71.152], ["M5", 53.340, 75.472], ["M5", 53.340, 79.792], ["M5", 53.340, 84.112], ["M5", 53.340, 88.432], ["M5", 53.340, 92.752], ["M5", 53.340, 97.072], ["M5", 53.340, 101.392], ["M5", 53.340, 105.712], ["M5", 53.340, 110.032], ["M5", 53.340, 114.352], ["M5", 53.340, 118.672], ["M5", 56.040, 2.032], ["M5", 56.040, 6.352], ["M5", 56.040, 10.672], ["M5", 56.040, 14.992], ["M5", 56.040, 19.312], ["M5", 56.040, 23.632], ["M5", 56.040, 27.952], ["M5", 56.040, 32.272], ["M5", 56.040, 36.592], ["M5", 56.040, 40.912], ["M5", 56.040, 45.232], ["M5", 56.040, 49.552], ["M5", 56.040, 53.872], ["M5", 56.040, 58.192], ["M5", 56.040, 62.512], ["M5", 56.040, 66.832], ["M5", 56.040, 71.152], ["M5", 56.040, 75.472], ["M5", 56.040, 79.792], ["M5", 56.040, 84.112], ["M5", 56.040, 88.432], ["M5", 56.040, 92.752], ["M5", 56.040, 97.072], ["M5", 56.040, 101.392], ["M5", 56.040, 105.712], ["M5", 56.040, 110.032], ["M5", 56.040, 114.352], ["M5", 56.040, 118.672], ["M5", 58.740, 2.032], ["M5", 58.740, 6.352], ["M5", 58.740, 10.672], ["M5", 58.740, 14.992], ["M5", 58.740, 19.312], ["M5", 58.740, 23.632], ["M5", 58.740, 27.952], ["M5", 58.740, 32.272], ["M5", 58.740, 36.592], ["M5", 58.740, 40.912], ["M5", 58.740, 45.232], ["M5", 58.740, 49.552], ["M5", 58.740, 53.872], ["M5", 58.740, 58.192], ["M5", 58.740, 62.512], ["M5", 58.740, 66.832], ["M5", 58.740, 71.152], ["M5", 58.740, 75.472], ["M5", 58.740, 79.792], ["M5", 58.740, 84.112], ["M5", 58.740, 88.432], ["M5", 58.740, 92.752], ["M5", 58.740, 97.072], ["M5", 58.740, 101.392], ["M5", 58.740, 105.712], ["M5", 58.740, 110.032], ["M5", 58.740, 114.352], ["M5", 58.740, 118.672], ["M5", 61.440, 2.032], ["M5", 61.440, 6.352], ["M5", 61.440, 10.672], ["M5", 61.440, 14.992], ["M5", 61.440, 19.312], ["M5", 61.440, 23.632], ["M5", 61.440, 27.952], ["M5", 61.440, 32.272], ["M5", 61.440, 36.592], ["M5", 61.440, 40.912], ["M5", 61.440, 45.232], ["M5", 61.440, 49.552], ["M5", 61.440, 53.872], ["M5", 61.440, 58.192], ["M5", 61.440, 62.512], ["M5", 61.440, 66.832], ["M5", 61.440, 71.152], ["M5", 61.440, 75.472], ["M5", 61.440, 79.792], ["M5", 61.440, 84.112], ["M5", 61.440, 88.432], ["M5", 61.440, 92.752], ["M5", 61.440, 97.072], ["M5", 61.440, 101.392], ["M5", 61.440, 105.712], ["M5", 61.440, 110.032], ["M5", 61.440, 114.352], ["M5", 61.440, 118.672], ["M5", 64.140, 2.032], ["M5", 64.140, 6.352], ["M5", 64.140, 10.672], ["M5", 64.140, 14.992], ["M5", 64.140, 19.312], ["M5", 64.140, 23.632], ["M5", 64.140, 27.952], ["M5", 64.140, 32.272], ["M5", 64.140, 36.592], ["M5", 64.140, 40.912], ["M5", 64.140, 45.232], ["M5", 64.140, 49.552], ["M5", 64.140, 53.872], ["M5", 64.140, 58.192], ["M5", 64.140, 62.512], ["M5", 64.140, 66.832], ["M5", 64.140, 71.152], ["M5", 64.140, 75.472], ["M5", 64.140, 79.792], ["M5", 64.140, 84.112], ["M5", 64.140, 88.432], ["M5", 64.140, 92.752], ["M5", 64.140, 97.072], ["M5", 64.140, 101.392], ["M5", 64.140, 105.712], ["M5", 64.140, 110.032], ["M5", 64.140, 114.352], ["M5", 64.140, 118.672], ["M5", 66.840, 2.032], ["M5", 66.840, 6.352], ["M5", 66.840, 10.672], ["M5", 66.840, 14.992], ["M5", 66.840, 19.312], ["M5", 66.840, 23.632], ["M5", 66.840, 27.952], ["M5", 66.840, 32.272], ["M5", 66.840, 36.592], ["M5", 66.840, 40.912], ["M5", 66.840, 45.232], ["M5", 66.840, 49.552], ["M5", 66.840, 53.872], ["M5", 66.840, 58.192], ["M5", 66.840, 62.512], ["M5", 66.840, 66.832], ["M5", 66.840, 71.152], ["M5", 66.840, 75.472], ["M5", 66.840, 79.792], ["M5", 66.840, 84.112], ["M5", 66.840, 88.432], ["M5", 66.840, 92.752], ["M5", 66.840, 97.072], ["M5", 66.840, 101.392], ["M5", 66.840, 105.712], ["M5", 66.840, 110.032], ["M5", 66.840, 114.352], ["M5", 66.840, 118.672], ["M5", 69.540, 2.032], ["M5", 69.540, 6.352], ["M5", 69.540, 10.672], ["M5", 69.540, 14.992], ["M5", 69.540, 19.312], ["M5", 69.540, 23.632], ["M5", 69.540, 27.952], ["M5", 69.540, 32.272], ["M5", 69.540, 36.592], ["M5", 69.540, 40.912], ["M5", 69.540, 45.232], ["M5", 69.540, 49.552], ["M5", 69.540, 53.872], ["M5", 69.540, 58.192], ["M5", 69.540, 62.512], ["M5", 69.540, 66.832], ["M5", 69.540, 71.152], ["M5", 69.540, 75.472], ["M5", 69.540, 79.792], ["M5", 69.540, 84.112], ["M5", 69.540, 88.432], ["M5", 69.540, 92.752], ["M5", 69.540, 97.072], ["M5", 69.540, 101.392], ["M5", 69.540, 105.712], ["M5", 69.540, 110.032], ["M5", 69.540, 114.352], ["M5", 69.540, 118.672], ["M5", 72.240, 2.032], ["M5", 72.240, 6.352], ["M5", 72.240, 10.672], ["M5", 72.240, 14.992], ["M5", 72.240, 19.312], ["M5", 72.240, 23.632], ["M5", 72.240, 27.952], ["M5", 72.240, 32.272], ["M5", 72.240, 36.592], ["M5", 72.240, 40.912], ["M5", 72.240, 45.232], ["M5", 72.240, 49.552], ["M5", 72.240, 53.872], ["M5", 72.240, 58.192], ["M5", 72.240, 62.512], ["M5", 72.240, 66.832], ["M5", 72.240, 71.152], ["M5", 72.240, 75.472], ["M5", 72.240, 79.792], ["M5", 72.240, 84.112], ["M5", 72.240, 88.432], ["M5", 72.240, 92.752], ["M5", 72.240, 97.072], ["M5", 72.240, 101.392], ["M5", 72.240, 105.712], ["M5", 72.240, 110.032], ["M5", 72.240, 114.352], ["M5", 72.240, 118.672], ["M5", 74.940, 2.032], ["M5", 74.940, 6.352], ["M5", 74.940, 10.672], ["M5", 74.940, 14.992], ["M5", 74.940, 19.312], ["M5", 74.940, 23.632], ["M5", 74.940, 27.952], ["M5", 74.940, 32.272], ["M5", 74.940, 36.592], ["M5", 74.940, 40.912], ["M5", 74.940, 45.232], ["M5", 74.940, 49.552], ["M5", 74.940, 53.872], ["M5", 74.940, 58.192], ["M5", 74.940, 62.512], ["M5", 74.940, 66.832], ["M5", 74.940, 71.152], ["M5", 74.940, 75.472], ["M5", 74.940, 79.792], ["M5", 74.940, 84.112], ["M5", 74.940, 88.432], ["M5", 74.940, 92.752], ["M5", 74.940, 97.072], ["M5", 74.940, 101.392], ["M5", 74.940, 105.712], ["M5", 74.940, 110.032], ["M5", 74.940, 114.352], ["M5", 74.940, 118.672], ["M5", 77.640, 2.032], ["M5", 77.640, 6.352], ["M5", 77.640, 10.672], ["M5", 77.640, 14.992], ["M5", 77.640, 19.312], ["M5", 77.640, 23.632], ["M5", 77.640, 27.952], ["M5", 77.640, 32.272], ["M5", 77.640, 36.592], ["M5", 77.640, 40.912], ["M5", 77.640, 45.232], ["M5", 77.640, 49.552], ["M5", 77.640, 53.872], ["M5", 77.640, 58.192], ["M5", 77.640, 62.512], ["M5", 77.640, 66.832], ["M5", 77.640, 71.152], ["M5", 77.640, 75.472], ["M5", 77.640, 79.792], ["M5", 77.640, 84.112], ["M5", 77.640, 88.432], ["M5", 77.640, 92.752], ["M5", 77.640, 97.072], ["M5", 77.640, 101.392], ["M5", 77.640, 105.712], ["M5", 77.640, 110.032], ["M5", 77.640, 114.352], ["M5", 77.640, 118.672], ["M5", 80.340, 2.032], ["M5", 80.340, 6.352], ["M5", 80.340, 10.672], ["M5", 80.340, 14.992], ["M5", 80.340, 19.312], ["M5", 80.340, 23.632], ["M5", 80.340, 27.952], ["M5", 80.340, 32.272], ["M5", 80.340, 36.592], ["M5", 80.340, 40.912], ["M5", 80.340, 45.232], ["M5", 80.340, 49.552], ["M5", 80.340, 53.872], ["M5", 80.340, 58.192], ["M5", 80.340, 62.512], ["M5", 80.340, 66.832], ["M5", 80.340, 71.152], ["M5", 80.340, 75.472], ["M5", 80.340, 79.792], ["M5", 80.340, 84.112], ["M5", 80.340, 88.432], ["M5", 80.340, 92.752], ["M5", 80.340, 97.072], ["M5", 80.340, 101.392], ["M5", 80.340, 105.712], ["M5", 80.340, 110.032], ["M5", 80.340, 114.352], ["M5", 80.340, 118.672], ["M5", 83.040, 2.032], ["M5", 83.040, 6.352], ["M5", 83.040, 10.672], ["M5", 83.040, 14.992], ["M5", 83.040, 19.312], ["M5", 83.040, 23.632], ["M5", 83.040, 27.952], ["M5", 83.040, 32.272], ["M5", 83.040, 36.592], ["M5", 83.040, 40.912], ["M5", 83.040, 45.232], ["M5", 83.040, 49.552], ["M5", 83.040, 53.872], ["M5", 83.040, 58.192], ["M5", 83.040, 62.512], ["M5", 83.040, 66.832], ["M5", 83.040, 71.152], ["M5", 83.040, 75.472], ["M5", 83.040, 79.792], ["M5", 83.040, 84.112], ["M5", 83.040, 88.432], ["M5", 83.040, 92.752], ["M5", 83.040, 97.072], ["M5", 83.040, 101.392], ["M5", 83.040, 105.712], ["M5", 83.040, 110.032], ["M5", 83.040, 114.352], ["M5", 83.040, 118.672]]
# power sources end
