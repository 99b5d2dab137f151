# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Routed nse_top (run top-20)](runs/img/top-20-final.png)

The picture is the final top of run `top-20`, whose layout run `top-21` built again (its hand-off views are byte for byte the same): the eight partitions in two rows of four (north row mirrored), and between them the 30 um strip with the soft-bit stages (green) at the west edge, in the middle channel and at the east edge, the tap registers (blue) along the partition edges, the drain combiner (orange), the fit engine (purple) and the ring and reset logic (cyan). Grey is filler. The soft-bit bus runs straight over the partitions on M6 (its wires are not drawn). The routed partition is in `runs/img/partition-24-routed.png`.

**The partition and its saturating revision are signed off; the top is not.** The partition ends `SIGNOFF PASS` with 30 checks (run `partition-32`: setup +9.5 ps at SS, hold +5.5 ps at FF), and the saturating revision's partition, an ECO of 223 cells on it, ends `SIGNOFF PASS` with 29 checks (run `partition-33-sat`). The top (run `top-21`, die 440.262 x 275.130 um) meets setup (+28.2 ps at SS) and hold in both modes at every corner, and passes DRC, LVS, crossings, power and the bench. Three items are open in `signoff/pending`: slew on one pin at a ring input buffer (342.3 ps against 320 ps), port-register skew at FF (47.9 ps against 45.45 ps) and static IR drop (1.775% VDD, 1.783% VSS against 1.4%). The saturating top, the base top's layout with the revision's partition merged, ends `SIGNOFF OPEN` on the same three items (run `top-sat-04`). The hand-off views under `views/base` and `views/sat` are those of run `handoff-07`. See Status.

## Targets and results

The top's figures are of run `top-21` (the layout of run `top-20`, built again at commit 68a00e8), the partition's of runs `partition-24` and `partition-32`, and the saturating revision's of run `partition-33-sat`. The own checks (run `checks-08`) are of the layout of run `top-19` and the RTL before commit `4915b7a`; they were not run on the current layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition: setup +9.5 ps at SS, met at every corner in both modes; saturating revision +10.6 ps; top: setup +28.2 ps at SS, met at every corner in both modes | `partition-32`, `partition-33-sat`, `top-21` (68a00e8) |
| Hold at SS, TT and FF | met | partition: +23.1, +15.8 and +5.5 ps at SS, TT and FF in both modes; saturating revision +13.2, +8.7 and +2.0 ps; top: func +17.0, +10.4 and +2.5 ps, shift +17.0, +10.4 and +0.5 ps (worst at `softbit_in_data[391]`) | `partition-32`, `partition-33-sat`, `top-21` |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | `partition-26` sign-off bench, 197aa90 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | `partition-26` sign-off bench, 197aa90 |
| Soft-bit bus latency | at most 3 cycles | 3 cycles, 513 of 513 bits (own check on the final top) | `checks-08` |
| Partition size (estimate) | 25,000 placed cells | 35,514 placed cells at `LAGS = 2` | `partition-24` |
| Top size (estimate) | 15,000 cells | 39,270 cells other than fill, decap and taps in the final database (own count) | `top-21` |
| SLVT share | at most 35% of cells | 3.5% (11,248 of 318,594 cells over eight partitions and the top; 13.1% in the top, 2.2% in the partition) | `checks-08` |
| Partition starting utilization | 52% | 52.18%, over the plan's 52% (own check) | `checks-08` |
| Top aspect, channels | 1.6, at most 12 um | 1.600 (440.262 x 275.130 um, 121,129 um2 under the goal of 124,000), six channels of 11.99 um | `top-21`, `checks-08` |
| Partition clock insertion at SS | about 250 ps | 264.0 ps mean over 3,023 registers (238.8 to 299.2 ps) in the own check; 246.5 ps in the partition's sign-off | `checks-08`, `partition-24` |
| Port skew at partition ports | 30 ps | 51.3 ps at SS and 51.2 ps at FF (own check, at `u_part_y1/drain_sum[39]`, layout of run `top-19`); sign-off's port-register skew against the mean passes at SS and TT and fails at FF (47.9 ps against 45.45 ps, 49 registers of the first soft-bit stage) | `checks-08`, `top-21` |
| Static IR drop | 0.6% a partition, 1.4% in the top, 2% a rail in all | sign-off: partition 0.437% fed at the 868 crossings of the top's M6 straps, top 1.775% VDD and 1.783% VSS fed at the 648 crossings of the chip's M8 rows, with each partition's current on one row; own check (2 mW a register file, vectorless, same feeds): partition 1.180% and 1.138%, top 1.488% and 1.415% with each partition's current spread over its area, totals 2.668% and 2.553% | `partition-32`, `top-21`, `checks-08` |
| DRC, LVS, routing, equivalence, gate simulation | no violation | pass at both levels in both revisions (LVS traces metal to pins, as the kit has no device deck) | `partition-32`, `partition-33-sat`, `top-21`, `top-sat-04` |
| Slew | 320 ps | partition and saturating revision: no pin over at SS, TT or FF; top: 1 pin over at SS, 342.3 ps at the input buffer of `ring_in_data[2]`, none at TT or FF | `partition-32`, `partition-33-sat`, `top-21` |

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

Signed off:

- Partition (run `partition-32`, `runs/partition-32.rst`): `SIGNOFF PASS` with 30 checks. Its views under `views/partition`, from which the top's flow reads, equal a new build byte for byte.
- Saturating partition (run `partition-33-sat`, `runs/partition-33-sat.rst`): an ECO of 223 cells (at most 300) on the final base partition, every one of its 4,741 endpoints proved equal to the revision's synthesis; `SIGNOFF PASS` with 29 checks.

Not signed off; each miss stands in `signoff/pending` with its figure:

- Top (run `top-21`, `runs/top-21.rst`): setup, hold in both modes, DRC, LVS, crossings, power and levels pass. Open:
  - slew on one pin at SS, 342.3 ps at `input34/A`: the input buffer of `ring_in_data[2]`, which placement put in the strip about 165 um from its port on the south edge.
  - port-register skew at FF, 47.9 ps against 45.45 ps: the six north leaves of the first soft-bit stage hang about 150 um of wire off one long-wire repeater of the tree (58 ps of wire delay at every corner), and the tree stage balances the leaves at SS only, where they are the latest; at FF they lie 46 to 48 ps after the mean. A repeater beside those leaves, or a balance that also holds at FF, changes the tree and the whole top.
  - static IR drop 1.775% VDD and 1.783% VSS against 1.4%, worst over a partition, with the grid fed only from the chip's M8 rows; the own check reads 1.488% and 1.415% with each partition's current spread over its area (run `checks-08`).
- Saturating top (run `top-sat-04`, `runs/top-sat-04.rst`): the base top's layout with the revision's partition merged into the GDS and timed from the revision's own views. Its full sign-off ends `SIGNOFF OPEN` with 27 checks passed, DRC, LVS, `rebuilt`, `levels` and the timing of setup and hold among them (setup +28.2 ps at SS, hold +0.5 ps in shift at FF); open on the base top's slew pin and port-register skew at FF, and on IR drop of 1.776% VDD and 1.785% VSS. Its figures are recorded.
- Own checks (`make check-all`, run `checks-08`): of the layout of run `top-19` and the RTL before commit `4915b7a`, and not run on the current layout. Their misses (flat hold at FF at one tap-to-partition path, port skew against 30 ps, the partition's starting utilization 52.18%, IR against the per-level shares) stand in `signoff/pending` with that run's figures.
- Mutants: the mutants check passes at both levels, and these survivors have no test that kills them: 98 in the top (`rtl/nse_reset_ctrl.sv:80`, `~test_mode` stuck at 1 in the logic of `u_reset_ctrl.cross_reset`, run `top-21`; 101 of run `top-sat-04` is the same mutant), 100 in the base partition (`rtl/nse_bin_engine.sv:80`, lane 0's reset stuck at 0 in the logic of lane 2's `valid_b2`, run `partition-32`), 102 in the saturating partition (`rtl/sat/nse_bin_engine.sv:84`, the same in the revision's module, run `partition-33-sat`), and 21 in the saturating partition from an earlier draw (`rtl/nse_lag_correlator.sv:45`, run `partition-27-sat`).
- Comments that are inputs of partition stages, left as they are because changing them redoes the partition from synthesis: the title of `constraints/nse_partition.common.sdc` still lists crossings, and the shift setup cut from `scan_in` in `flow/nse_partition/flow.sdc` says "as in func mode" where func mode times those paths.
- Release 1.0: not made. `make signoff` builds every level at the thread counts of the recorded runs (partition 8, top 7, saturating ECO 6, hand-off 2) and runs its steps one after another; on this machine its builds took about 5 h (partition 2.75 h, top 1.1 h, saturating ECO 0.9 h, hand-off 0.15 h) and its sign-offs about 2.5 h (runs `partition-32`, `top-21`, `partition-33-sat`, `top-sat-04`).
- Both levels are larger than the estimate: the partition by about 40% at `LAGS = 2`, the top by a factor of 2.6 (most of the top's adders sit in the drain combiner and fit engine, which the flow maps with Kogge-Stone trees and the ABC speed script, and hold repair adds buffers).

Also in place: shift-mode constraints at both levels keep the clock-to-clock exceptions in func mode only, and cut hold in shift only on the hold-register crossings' own `ring_clk`-to-`clk` paths, so the scan chains' lockup-latch hand-offs keep setup and hold. The hand-off folders of both revisions (run `handoff-07`, from runs `top-21`, `partition-32` and `partition-33-sat`) hold 15 of 15 files in each manifest, and the committed views under `views/base` and `views/sat` equal them (`rebuilt`, 6 of 6 in each revision).

Scripts of earlier ECO attempts that the default flow leaves out stay in the tree, outside the build and CI: the top's clock step (`TOP_ECO_CLOCK=1`, last run at commit `4429560`, run `top-16-eco`), its hold-buffer step (`TOP_ECO_HOLD=1`, last run in the build at commit `592d6da`, run `top-17-eco`, and as a trial outside the build at commit 2d81bfc, run `top-19`) and the partition's second touch-up (`make partition-touchup2`, last run at commit `e543eba`, run `partition-16`). Every open item stands in `signoff/pending` with its figure. The sign-off command is required; the project writes no copy of its checks.
