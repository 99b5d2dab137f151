# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Routed nse_top (run top-18)](runs/img/top-18-final.png)

The picture is the final top of run `top-18`: the eight partitions in two rows of four (north row mirrored), and between them the 30 um strip with the soft-bit stages (green) at the west edge, in the middle channel and at the east edge, the tap registers (blue) along the partition edges, the drain combiner (orange), the fit engine (purple) and the ring and reset logic (cyan). Grey is filler. The soft-bit bus runs straight over the partitions on M6 (its wires are not drawn). The routed partition is in `runs/img/partition-24-routed.png`.

**The partition is signed off on the current RTL; the saturating revision and the top are not.** Commit `197aa90` changed every hold-register crossing between `clk` and `ring_clk`, because a transfer from the core to the ring could be lost after a reset of either domain (run `function-05`), and both levels were laid out again with it. The full `signoff run` of `nse_partition` ends `SIGNOFF PASS` (run `partition-24`, 29 checks: setup +9.5 ps at SS, hold +5.5 ps at FF, in both modes). The saturating revision, an ECO of that partition with 223 cells added (run `partition-25-sat`), fails one check: slew on one scan-enable net that its patch lengthens (47 pins, worst 348.7 ps against 320 ps), which the flow's timing did not see. The top (run `top-18`, the floorplan of run `top-16`: die 440.262 x 275.130 um) routes clean, and its full sign-off in the base revision ends `SIGNOFF FAIL` with 26 checks passed, DRC, LVS and setup (+31.1 ps at SS) among them: it misses hold in shift at tap inputs (-10.1 to -18.7 ps, where the inputs have no hold budget), slew on 87 pins (worst 446.3 ps, at the fit engine's divider), static IR drop (1.78% against 1.4%) and port skew at FF (47.2 ps against 45.45 ps), and the run's figures were not recorded. Every miss stands in `signoff/pending` with its figure (see Status). The hand-off views of both revisions are written again from these databases (run `handoff-04`) and pass the hand-off check, with setup and hold arcs on every signal input.

## Targets and results

The figures are of the current RTL (commit `197aa90`): the partition of run `partition-24`, its saturating revision of run `partition-25-sat`, the top of run `top-18` and the own checks of run `checks-07` on those final databases.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition: setup +9.5 ps at SS, met at every corner in both modes; saturating revision +10.6 ps; top: setup +31.1 ps at SS, met at every corner in both modes | `partition-24` (83cab36), `partition-25-sat` (0b22e32), `top-18` (0b22e32) |
| Hold at SS, TT and FF | met | partition: +23.1, +15.8 and +5.5 ps at SS, TT and FF in both modes; top: func +6.7, +6.4 and +1.3 ps; shift -10.1, -13.6 and -18.7 ps at tap inputs (17 to 175 endpoints), which have no hold budget in shift | `partition-24`, `top-18` |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | `partition-24` sign-off bench, 197aa90 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | `partition-24` sign-off bench, 197aa90 |
| Soft-bit bus latency | at most 3 cycles | 3 cycles, 513 of 513 bits (own check on the final top) | `checks-07` |
| Partition size (estimate) | 25,000 placed cells | 35,514 placed cells at `LAGS = 2` | `partition-24` |
| Top size (estimate) | 15,000 cells | 37,243 placed cells, 2,251 of them hold buffers from the tree stage | `top-18` |
| SLVT share | at most 35% of cells | 3.4% (10,662 of 316,830 cells over eight partitions and the top; 12.1% in the top, 2.2% in the partition) | `checks-07` |
| Partition starting utilization | 52% | 52.18%, over the plan's 52% (own check) | `checks-07` |
| Top aspect, channels | 1.6, at most 12 um | 1.600 (440.262 x 275.130 um, 121,129 um2 under the goal of 124,000), six channels of 11.99 um | `top-18`, `checks-07` |
| Partition clock insertion at SS | about 250 ps | 264.0 ps mean over 3,023 registers (238.8 to 299.2 ps) in the own check; 246.5 ps in the partition's sign-off | `checks-07`, `partition-24` |
| Port skew at partition ports | 30 ps | 49.7 ps at SS and 48.2 ps at FF (own check, at `u_part_y1/drain_sum[11]`); sign-off's port-register skew against the mean passes at SS and TT and fails at FF by 1.7 ps (47.2 ps against 45.45 ps) | `checks-07`, `top-18` |
| Static IR drop | 0.6% a partition, 1.4% in the top, 2% a rail in all | sign-off: partition 0.437% fed at the 868 crossings of the top's M6 straps, top 1.775% VDD and 1.783% VSS fed at the 648 crossings of the chip's M8 rows, with each partition's current on one row; own check (2 mW a register file, vectorless, same feeds): partition 1.180% and 1.138%, top 1.488% and 1.415% with each partition's current spread over its area, totals 2.668% and 2.553% | `partition-24`, `top-18`, `checks-07` |
| DRC, LVS, routing, equivalence, gate simulation | no violation | pass at both levels (LVS traces metal to pins, as the kit has no device deck) | `partition-24`, `top-18` |
| Slew | 320 ps | partition: no pin over at SS, TT or FF; saturating revision: 47 pins over at SS on one scan-enable net, worst 348.7 ps; top: 87 pins over at SS (57 at TT, 62 at FF), worst 446.3 ps, at scan-enable pins of the fit engine's divider | `partition-24`, `partition-25-sat`, `top-18` |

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

The RTL was frozen at commit `635a1c7` (specification, RTL freeze); commit `197aa90` changed the hold-register crossing and the saturating revision's clear crossing after it, to mend the transfers lost after a reset (run `function-05`). Landed: the specification with the cases of two reviews, the RTL of both levels at full size with `LAGS = 2`, the reference model and the twelve-run testbench with its directed cases, both levels routed to GDS on the current RTL with a full `signoff run` each, the hand-off views of both revisions, and the project's own checks.

Closed on the current RTL:

- Partition (run `partition-24`, `runs/partition-24.rst`): signed off, `SIGNOFF PASS` with 29 checks. Laid out from synthesis; the routed DRC repair (`make partition-drc`) took the two M4 shorts that the routed repair's route left at a register file's east edge to 0, by routing the two nets on guides widened to their pins' box with 68 neighbours; the hold stage needed no swap. Its views are committed under `views/partition`, from where the top's flow reads them, and the sign-off holds them equal to a new build (`[[rebuilt]]`).
- Shift-mode constraints at both levels: the clock-to-clock exceptions are in func mode only. Shift mode cuts hold only on the hold-register crossings' own paths from their `ring_clk` registers into `clk` registers, named by those registers (with `scan_en` high no flop uses its D pin), so the scan chains' lockup-latch hand-offs keep setup and hold. The partition's first sign-off without that cut failed on the returned toggle's synchronizer at -103.5 ps in shift at SS (run `partition-24`).
- Hand-off (run `handoff-04`): `make handoff` writes both revisions' folders from the final databases of runs `top-18`, `partition-24` and `partition-25-sat`, 15 of 15 files in each manifest; every one of the 1,802 signal pins in each Liberty view has its arcs, and `make handoff-check-committed` passes on the committed views (it failed on those of run `handoff-03`). The top's sign-off compares them (`[[rebuilt]]`, 6 of 6).
- Scan flush of the base revision's final partition and top (run `checks-07`): all 2 partition chains and 16 top chains pass, with the lengths that `doc/integration.rst` gives.

Open:

- Saturating revision of the partition (run `partition-25-sat`, `runs/partition-25-sat.rst`): the ECO of run `partition-24`'s partition adds 223 cells (at most 300) and swaps 8 in place; setup +10.6 ps and hold +2.0 ps in the flow, its endpoint check proves all 4,741 endpoints, `frozen` passes with the except list written again from the new patch. Its full sign-off ends `SIGNOFF OPEN` (28 checks passed, the run recorded): the one miss is slew, 47 pins over 320 ps at SS on one scan-enable net, worst 348.7 ps. The flow's timing read 249 ps there, because it finds no parasitics for pins of the instances that the patch creates outside the database's module hierarchy; a trial with those module instances added read 345.3 ps. The patch should create them, and the revision be built again.
- Saturating top (run `top-18`, `make top-sat-signoff`): the base top's layout with the revision's partition merged into the GDS. Its full sign-off ends `SIGNOFF FAIL` with 23 checks passed, DRC and LVS among them; hold in shift, slew and port skew miss as in the base revision, and `macros` fails because the revision's partition abstract has RVTN and RVTP obstructions that the base's, with which the top was laid out, lacks (the mend is an abstract with metal obstructions alone, which needs the top laid out again). Its `ir`, `power` and `levels` checks stopped with an error: a second run of the saturating partition's sign-off, started into the same folder while this run was under way, emptied the partition report that they read. Those three were not judged, and the run must be repeated.
- Top sign-off (run `top-18`, `runs/top-18.rst`): `SIGNOFF FAIL`, 26 checks pass, DRC and LVS among them, and setup is met (+31.1 ps at SS). Open in `signoff/pending`:
  - hold in shift at tap inputs: -10.1, -13.6 and -18.7 ps at SS, TT and FF, where the inputs have 0 ns of hold budget; func hold is met at every corner. The routed repair's RVT swaps leave them, and its hold-buffer step (`eco_hold.tcl`, `TOP_ECO_HOLD=1`) is out of the default flow, since its route kept 114 violations in run `top-17`.
  - slew on 87 pins at SS (57 at TT, 62 at FF), worst 446.3 ps, at scan-enable pins of the fit engine's divider; the routed repair's SLVT driver swaps do not clear them.
  - static IR drop 1.775% VDD and 1.783% VSS against 1.4%, worst over a partition, with the grid fed only from the chip's M8 rows (the same as in run `top-16`); the own check reads 1.488% and 1.415% with each partition's current spread over its area.
  - failed and listed: port skew at FF in func, 47.2 ps against 45.45 ps on 39 of 1,756 port registers at the west soft-bit output stage (it passed in run `top-16`); and `record`, since the run was made without `--record` and its figures differ from those of run `top-16` in `runs/signoff.csv`.
- Own checks on the final databases (run `checks-07`): flat setup is met in both modes at SS and FF. Misses: flat hold in shift inside the partition copies, -35.9 ps at SS and -51.9 ps at FF, on the returned toggle's synchronizer, because the top's shift constraints, which the flat check reads, do not name the partition copies' crossing registers (the partition's own constraints do; changing the top's would redo its routed repair); flat hold at FF at one tap-to-partition boundary path, -5.2 ps; port skew 49.7 ps at SS and 48.2 ps at FF against 30 ps; the partition's starting utilization 52.18% over the plan's 52%; IR 1.180% and 1.138% in the partition, 1.488% and 1.415% in the top, totals 2.668% and 2.553% (vectorless, against sign-off's 0.437% in the partition).
- Comments that are inputs of stages that the last runs did not redo, and so stand as they are: the title of `constraints/nse_partition.common.sdc` still lists crossings, the shift setup cut from `scan_in` in `flow/nse_partition/flow.sdc` says "as in func mode" where func mode disables those paths by case analysis, and the crossing comment of `constraints/nse_top.func.sdc` says shift mode has no paths between the clocks but the lockup latches. Changing them redoes the partition from synthesis or the top from its synthesis.
- Release 1.0: not made. A clean-checkout `make signoff` of both revisions needs about ten hours (partition about 6 h at 8 threads in run `partition-24`, top about 2 h at 8 threads in run `top-18`, the sign-offs about 2.5 h), more than a session; the `--release` runs and the tag `v1.0` wait for a top that signs off.
- Both levels are larger than the estimate: the partition by about 40% at `LAGS = 2`, the top by a factor of 2.5 (most of the top's adders sit in the drain combiner and fit engine, which the flow maps with Kogge-Stone trees and the ABC speed script, and hold repair adds buffers).

Scripts of earlier ECO attempts that the default flow leaves out stay in the tree, outside the build and CI: the top's clock step (`TOP_ECO_CLOCK=1`, last run at commit `4429560`, run `top-16-eco`), its hold-buffer step (`TOP_ECO_HOLD=1`, last run at commit `592d6da`, run `top-17-eco`) and the partition's second touch-up (`make partition-touchup2`, last run at commit `e543eba`, run `partition-16`); none of them was run at the current commit. Every open item stands in `signoff/pending` with its figure. The sign-off command is required; the project writes no copy of its checks.
