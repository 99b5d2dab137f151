# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Routed nse_top (run top-20)](runs/img/top-20-final.png)

The picture is the final top of run `top-20`: the eight partitions in two rows of four (north row mirrored), and between them the 30 um strip with the soft-bit stages (green) at the west edge, in the middle channel and at the east edge, the tap registers (blue) along the partition edges, the drain combiner (orange), the fit engine (purple) and the ring and reset logic (cyan). Grey is filler. The soft-bit bus runs straight over the partitions on M6 (its wires are not drawn). The routed partition is in `runs/img/partition-24-routed.png`.

**The partition is signed off on the current RTL; the saturating revision and the top are not.** Commit `4915b7a` holds the `clk` side of every crossing in reset until the `ring_clk` side's reset request has ended, so that a minimum ring reset never applies the last flag clear again (run `function-06`). The partition, whose RTL that change leaves alone, was built again from synthesis on an empty machine (run `partition-30`): every stage figure and its four views equal run `partition-24`'s, and its full sign-off ends `SIGNOFF PASS` with 29 checks (setup +9.5 ps at SS, hold +5.5 ps at FF). The top was laid out again with the new reset control (run `top-20`, the floorplan of run `top-16`: die 440.262 x 275.130 um). Its full sign-off ends `SIGNOFF FAIL` with 24 checks passed: setup (+28.2 ps at SS) and hold in both modes at every corner are met, DRC and LVS pass. Open or failed: slew on one pin at a ring input buffer (342.3 ps against 320 ps), port-register skew at FF (47.9 ps against 45.45 ps), `crossings` (the new synchronizer had no entry, added after the run and not run again), and `power`, `ir` and `levels`, which ended in an error because the partition's report did not yet exist when they started. The saturating revision was not built again on this machine: its partition sign-off (run `partition-27-sat`), its top sign-off and the hand-off views under `views/sat` (run `handoff-05`) are of the RTL before commit `4915b7a`. The base views under `views/base` are of run `top-20` (run `handoff-06`). Every miss stands in `signoff/pending` with its figure (see Status).

## Targets and results

The top's setup, hold, slew and port-skew figures are of run `top-20` (RTL of commit `4915b7a`), and the partition's of runs `partition-24` and `partition-30`. The saturating revision's (run `partition-27-sat`), the top's IR figures (run `top-19`) and the own checks (run `checks-08`) are of the RTL before commit `4915b7a` and the layout of run `top-19`; the own checks were not run on the layout of run `top-20`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition: setup +9.5 ps at SS, met at every corner in both modes; saturating revision +10.3 ps; top: setup +28.2 ps at SS, met at every corner in both modes | `partition-30` (336c689), `partition-27-sat` (5e75f39), `top-20` (6ef9cad) |
| Hold at SS, TT and FF | met | partition: +23.1, +15.8 and +5.5 ps at SS, TT and FF in both modes; saturating revision +1.9 ps at FF; top: func +17.0, +10.4 and +2.5 ps, shift +17.0, +10.4 and +0.5 ps (worst at `softbit_in_data[391]`) | `partition-30`, `partition-27-sat`, `top-20` |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | `partition-26` sign-off bench, 197aa90 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | `partition-26` sign-off bench, 197aa90 |
| Soft-bit bus latency | at most 3 cycles | 3 cycles, 513 of 513 bits (own check on the final top) | `checks-08` |
| Partition size (estimate) | 25,000 placed cells | 35,514 placed cells at `LAGS = 2` | `partition-24` |
| Top size (estimate) | 15,000 cells | 39,007 placed cells, 3,255 of them hold buffers from the tree stage | `top-19` |
| SLVT share | at most 35% of cells | 3.5% (11,248 of 318,594 cells over eight partitions and the top; 13.1% in the top, 2.2% in the partition) | `checks-08` |
| Partition starting utilization | 52% | 52.18%, over the plan's 52% (own check) | `checks-08` |
| Top aspect, channels | 1.6, at most 12 um | 1.600 (440.262 x 275.130 um, 121,129 um2 under the goal of 124,000), six channels of 11.99 um | `top-19`, `checks-08` |
| Partition clock insertion at SS | about 250 ps | 264.0 ps mean over 3,023 registers (238.8 to 299.2 ps) in the own check; 246.5 ps in the partition's sign-off | `checks-08`, `partition-24` |
| Port skew at partition ports | 30 ps | 51.3 ps at SS and 51.2 ps at FF (own check, at `u_part_y1/drain_sum[39]`); sign-off's port-register skew against the mean passes at SS and TT and fails at FF in run `top-20` (47.9 ps against 45.45 ps) | `checks-08`, `top-20` |
| Static IR drop | 0.6% a partition, 1.4% in the top, 2% a rail in all | sign-off: partition 0.437% fed at the 868 crossings of the top's M6 straps, top 1.775% VDD and 1.783% VSS fed at the 648 crossings of the chip's M8 rows, with each partition's current on one row; own check (2 mW a register file, vectorless, same feeds): partition 1.180% and 1.138%, top 1.488% and 1.415% with each partition's current spread over its area, totals 2.668% and 2.553% | `partition-26`, `top-19`, `checks-08` |
| DRC, LVS, routing, equivalence, gate simulation | no violation | pass at both levels in both revisions (LVS traces metal to pins, as the kit has no device deck) | `partition-26`, `partition-27-sat`, `top-19` |
| Slew | 320 ps | partition: no pin over at SS, TT or FF; saturating revision: 2 pins over at SS on one scan-enable net, worst 320.7 ps; top: 1 pin over at SS, 342.3 ps at the input buffer of `ring_in_data[2]`, none at TT or FF | `partition-30`, `partition-27-sat`, `top-20` |

## Using the repository

You need the installed tools of the ASAP7 flow machine: OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required. Only `SIGNOFF PASS` from that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through placement with the floorplan check, and `signoff run --early` on the placed partition and the synthesized top |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make bench-negative` | bench runs on broken copies of the RTL and cases, each of which must fail |
| `make partition-synth` to `partition-final` | the partition stages (`-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`), each saving its database under `build/nse_partition/` |
| `make partition-eco`, `partition-touchup`, `partition-timing`, `partition-views`, `partition-signoff` | the repair of slew, setup and hold on the extracted routed partition and its second route, then two touch-up rounds (`touchup`, `touchup2`) that each repair again on the extracted wires and route only the changed nets and the signal nets beside them over the other wires, the routed DRC repair (`partition-drc`) that routes again, on widened guides, the nets that the touch-up left in violation with their neighbours, the hold stage (`partition-hold`) that swaps cells on the last failing hold paths to RVT, timing one corner a session, the Liberty views and LEF for the top (`partition-views`), their copy under `views/partition` (`partition-views-release`), and the full sign-off run |
| `make partition-eco-sat` | the saturating revision as an ECO on the final base partition, under `build/nse_partition_sat/` (`PARTITION_ECO_BASE` names another base folder): the patch round, SLVT swaps for setup, the base's hold round, an RVT swap of a new register whose scan input path has no cell to swap, and SLVT swaps for setup again, none of which moves a wire; `partition-sat-check-bad` shows its endpoint check failing on the base |
| `make top-synth` to `top-final`, `top-signoff` | the top stages on the partition's committed views (`views/partition`) (`-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final`), and its full sign-off run; `top-eco` is the routed repair: it can take delay buffers out of the clock chains of the tap leaves whose input hold fails and route only those chain nets again over the other wires, then swaps cells in place to their SLVT twins for slew and setup and to their RVT twins for hold, which moves no wire, and last puts hold buffers in front of the registers of the input paths still short of hold, a buffer for the far half of the loads of each large net over the slew limit and a larger driver for each small one, legalized beside cells that stay where they are, and routes only the changed nets again (`eco_hold.tcl`); the clock step is out of the default flow (`TOP_ECO_CLOCK=1`) |
| `make top-sat-final`, `top-sat-signoff`, `partition-sat-signoff` | the saturating revision's top (the base top's layout with the revision's partition merged into the GDS, after `top-sat-abstract-check` finds the two partition abstracts equal; `top-sat-abstract-check-bad` shows it failing on a moved pin) and the full sign-off runs of that top and of the revision's partition |
| `make check-scan`, `check-flat-timing`, `check-targets`, `check-all` | the project's own checks of the layout, each with a `-bad` target that shows it failing |
| `make signoff` | every level to GDS, then the sign-off command at each level and the own checks; it fails until every level gives `SIGNOFF PASS` |
| `make handoff`, `handoff-check`, `handoff-check-committed`, `handoff-check-bad` | the hand-off folder of each revision under `build/handoff/` (merged GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode and a manifest), the manifest check (which also requires setup and hold arcs on every signal input of each view, a clock-to-output arc on every output, and no clock-crossing exception in shift mode), the same view check on the committed views alone, and the checks on broken copies; `handoff-sat-views` writes the saturating partition's views first |

Make `build/` a link to a folder under `/var/cache` before a long run. A stage is redone only when the content of its inputs changes. The top's flow reads the partition's views from `views/partition`, so the top can be built without a partition build; its GDS merge and sign-off still need the partition's final GDS and sign-off report under `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the review table (`design_review.rst`), the verification plan (`verification.rst`) and the integration notes for the chip (`integration.rst`) |
| `rtl/`, `macros/` | the SystemVerilog RTL and the register file model |
| `model/`, `tests/` | the reference model, its generated cases and the project's own tests |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the SDC of each level by mode |
| `flow/` | the flow settings, hooks and make stages of each level |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `rtl/sat/` | the two modules that the saturating revision changes |
| `designs/` | the design files that sign-off reads for each level and revision |
| `scripts/`, `checks/` | CI steps, the hand-off scripts and the project's own checks of the layout |
| `views/` | the hand-off views of each revision (top LEF, Liberty at SS, TT and FF, SDC of each mode) under `views/base` and `views/sat`, generated by `make handoff`, and the partition's abstract and Liberty under `views/partition`, generated by `make partition-views` and read by the top's flow and sign-off; each is compared with the one just built by sign-off (`[[rebuilt]]`) |
| `runs/` | the run table and the record of each run that decided something |

## Status

Latest runs: commit `4915b7a` changed the reset control after the crossing change of commit `197aa90` (issue of the flag clear taken again after a minimum ring reset, run `function-06`). The partition was built again and signs off (run `partition-30`), and the top was laid out again and signed off with the result given above (run `top-20`, `runs/top-20.rst`). The items below that name runs `top-19`, `partition-27-sat`, `handoff-05` or `checks-08` are of the layout and RTL before commit `4915b7a`; the saturating revision, its views, the integration notes' figures and the own checks have not yet been brought to the new RTL.

The RTL was frozen at commit `635a1c7` (specification, RTL freeze); commit `197aa90` changed the hold-register crossing and the saturating revision's clear crossing after it, to mend the transfers lost after a reset (run `function-05`). Landed: the specification with the cases of two reviews, the RTL of both levels at full size with `LAGS = 2`, the reference model and the twelve-run testbench with its directed cases, both levels routed to GDS on the current RTL with a full `signoff run` each, the hand-off views of both revisions, and the project's own checks.

Closed on the current RTL:

- Partition (run `partition-24`, `runs/partition-24.rst`; signed off again in run `partition-26`, `runs/partition-26.rst`): `SIGNOFF PASS` with 29 checks. Its abstract keeps obstructions on routing and cut layers only, so that both revisions' abstracts agree whatever threshold-voltage flavours their repairs use. Its views are committed under `views/partition`, from where the top's flow reads them, and the sign-off holds them equal to a new build (`[[rebuilt]]`).
- Shift-mode constraints at both levels: the clock-to-clock exceptions are in func mode only. Shift mode cuts hold only on the hold-register crossings' own paths from their `ring_clk` registers into `clk` registers, named by those registers (with `scan_en` high no flop uses its D pin), at the top for the partitions' copies too, so the scan chains' lockup-latch hand-offs keep setup and hold. Flat hold inside the partition copies in shift mode passes (run `checks-08`).
- Hand-off (run `handoff-05`): `make handoff` writes both revisions' folders from the final databases of runs `top-19`, `partition-24` and `partition-27-sat`, 15 of 15 files in each manifest; every one of the 1,802 signal pins in each Liberty view has its arcs, and `make handoff-check-committed` passes on the committed views. The top's sign-off compares them (`[[rebuilt]]`, 6 of 6 in each revision).
- Scan flush of the base revision's final partition and top (run `checks-08`): all 2 partition chains and 16 top chains pass, with the lengths that `doc/integration.rst` gives.

Open:

- Saturating revision of the partition (run `partition-27-sat`, `runs/partition-27-sat.rst`): the ECO of run `partition-24`'s partition adds 222 cells (at most 300) and swaps 10 in place; its patch now creates the module instances that its new cells' names run through, so the flow's timing reads their parasitics. Its full sign-off ends `SIGNOFF OPEN` (28 checks passed, the run recorded): slew on 2 pins of one scan-enable net at SS, 320.7 and 320.1 ps against 320 ps, after the hold round swapped the net's driver to SLVT (47 pins and 348.7 ps in run `partition-25-sat`). A larger driver or a split net needs a routed change that the revision's flow does not make.
- Top (run `top-19`, `runs/top-19.rst`): `SIGNOFF FAIL`, 26 checks pass, DRC, LVS, setup (+6.9 ps at SS), func hold and port skew among them, and the figures are recorded. Open in `signoff/pending`:
  - hold in shift at input ports: met at SS, -1.4 ps at TT (2 endpoints) and -11.0 ps at FF (54 endpoints, worst `ring_in_data[1]`), where those inputs have 0 ns of hold budget. The routed repair's RVT swaps leave them, and its hold-buffer step (`eco_hold.tcl`, `TOP_ECO_HOLD=1`) is out of the default flow; a trial of that step on this top is in `runs/top-19.rst`.
  - slew on 4 pins at SS (2 at TT), worst 394.5 ps, at wire repeaters of the soft-bit bus that INVx2 drivers of the west stage reach over about 90 um; no SLVT swap clears them, and the driver resizes of the hold-buffer step are out of the default flow.
  - static IR drop 1.775% VDD and 1.783% VSS against 1.4%, worst over a partition, with the grid fed only from the chip's M8 rows (the grid of runs `top-16` to `top-19`); the own check reads 1.488% and 1.415% with each partition's current spread over its area.
  - The run failed `electrical`, `slack`, `clocks` and `record` on pending rows that nothing failed under any longer (rows of run `top-18`); with the rows brought to this run, `signoff run --only electrical,slack,clocks` reads the first two open and `clocks` passing (`build/signoff/top-pending`).
- Saturating top (run `top-19`): the base top's layout with the revision's partition merged into the GDS. Its full sign-off ends `SIGNOFF OPEN` with 26 checks passed, DRC, LVS and `macros` among them (both partition abstracts now agree), and its figures are recorded. Open: hold in shift and slew with the base revision's figures, IR drop 1.777% VDD and 1.785% VSS, and `levels`, since the revision's partition is open.
- Own checks on the final databases (run `checks-08`): flat setup is met in both modes at SS and FF, and flat hold inside the partition copies is met in both modes. Misses: flat hold at FF at one tap-to-partition path, -3.8 ps in both modes, which the top's sign-off on the partition views reads as met; port skew 51.3 ps at SS and 51.2 ps at FF against 30 ps; the partition's starting utilization 52.18% over the plan's 52%; IR 1.180% and 1.138% in the partition, 1.488% and 1.415% in the top, totals 2.668% and 2.553% (vectorless, against sign-off's 0.437% in the partition).
- Comments that are inputs of partition stages that the last runs did not redo, and so stand as they are: the title of `constraints/nse_partition.common.sdc` still lists crossings, and the shift setup cut from `scan_in` in `flow/nse_partition/flow.sdc` says "as in func mode" where func mode times those paths. Changing them redoes the partition from synthesis.
- Release 1.0: not made. A clean-checkout `make signoff` of both revisions needs about ten hours (partition about 6 h at 8 threads in run `partition-24`, top about 1.7 h at 7 threads in run `top-19`, the sign-offs about 3 h), more than a session; the `--release` runs and the tag `v1.0` wait for a top that signs off.
- Both levels are larger than the estimate: the partition by about 40% at `LAGS = 2`, the top by a factor of 2.6 (most of the top's adders sit in the drain combiner and fit engine, which the flow maps with Kogge-Stone trees and the ABC speed script, and hold repair adds buffers).

Scripts of earlier ECO attempts that the default flow leaves out stay in the tree, outside the build and CI: the top's clock step (`TOP_ECO_CLOCK=1`, last run at commit `4429560`, run `top-16-eco`), its hold-buffer step (`TOP_ECO_HOLD=1`, last run in the build at commit `592d6da`, run `top-17-eco`, and as a trial outside the build at commit 2d81bfc, run `top-19`) and the partition's second touch-up (`make partition-touchup2`, last run at commit `e543eba`, run `partition-16`). Every open item stands in `signoff/pending` with its figure. The sign-off command is required; the project writes no copy of its checks.
