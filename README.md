# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Routed nse_top (run top-16)](runs/img/top-16-final.png)

The picture is the final top of run `top-16`: the eight partitions in two rows of four (north row mirrored), and between them the 30 um strip with the soft-bit stages (green) at the west edge, in the middle channel and at the east edge, the tap registers (blue) along the partition edges, the drain combiner (orange), the fit engine (purple) and the ring and reset logic (cyan). Grey is filler. The soft-bit bus runs straight over the partitions on M6 (its wires are not drawn). The routed partition is in `runs/img/partition-18-routed.png`.

**Neither level is signed off on the current RTL.** Commit `197aa90` changed every hold-register crossing between `clk` and `ring_clk`, because a transfer from the core to the ring could be lost after a reset of either domain (run `function-05`). The function checks pass on the new RTL at both levels and in both revisions, with new bench sweeps that fail on the old crossing. The partition was laid out again through its routed touch-up (run `partition-24`, two M4 shorts left at a register file, no final database, views or sign-off yet), and the top has not been laid out with the change. The sign-offs below are of the RTL before it: the full `signoff run` of `nse_partition` ended `SIGNOFF PASS` (run `partition-22`, 29 checks, setup +2.2 ps at SS, hold +2.0 ps at FF), and so did the saturating revision, an ECO of that partition with 216 cells added (run `partition-23`, 30 checks). The top (die 440.262 x 275.130 um, 121,124 um2 under the goal of 124,000) was routed in run `top-16`, with the soft-bit bus straight on M6 over the partitions, and its full sign-off in both revisions passed setup, port skew, clock slew, DRC, LVS and routing. It failed on three items: hold at tap inputs (met in func at SS and TT, -1.9 ps at FF, and -11.9 to -21.9 ps in shift, where the inputs have no hold budget), slew on 42 to 60 pins (worst 387 ps against 320 ps, at the fit engine's inputs), and IR drop of 1.78% against 1.4%, which the analysis takes with each partition's current on one row. Every miss stands in `signoff/pending` with its figure (see Status). That sign-off also read shift mode with the clock-crossing exceptions of func mode, which hid the scan chains' lockup-latch hand-offs from hold, and it timed from hand-off views without arcs on 214 tap inputs; both are mended in the constraints and view scripts and take effect with the next layout.

## Targets and results

The figures are of the RTL before commit `197aa90` (the crossing change), except the function rows, which hold on the current RTL (run `function-05`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition: setup +2.2 ps at SS, met at every corner in both modes; top: setup +5.6 ps at SS, met at every corner in both modes | `partition-22` (e4dcd2e), `top-16` (65382bd) |
| Hold at SS, TT and FF | met | partition: +13.4, +11.8 and +2.0 ps at SS, TT and FF; top: met in func at SS and TT, -1.9 ps at FF on 2 tap inputs; -11.9, -16.8 and -21.9 ps in shift on 21 to 224 tap inputs, which have no hold budget in shift | `partition-22` (e4dcd2e), `top-16` (65382bd) |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | `partition-09` bench, 635a1c7 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | `partition-09` bench, 635a1c7 |
| Soft-bit bus latency | at most 3 cycles | 3 cycles, 513 of 513 bits (own check on the final top) | `checks-05`, 65382bd |
| Partition size (estimate) | 25,000 placed cells | 36,404 placed cells at `LAGS = 2` | `partition-09`, 9e9c382 |
| Top size (estimate) | 15,000 cells | 37,832 placed cells, 5,771 of them hold buffers (run `top-05`); the current top's tree stage adds 1,766 hold buffers | `top-05`, 6cfb850; `top-14` |
| SLVT share | at most 35% of cells | 4.2% (13,659 of 326,385 cells over eight partitions and the top; 14.8% in the top, 2.7% in the partition) | `checks-05`, 65382bd |
| Partition starting utilization | 52% | 51.2% | `checks-03`, b230638 |
| Top aspect, channels | 1.6, at most 12 um | 1.600 (440.262 x 275.130 um, 121,124 um2 under the goal of 124,000), six channels of 11.99 um | `top-16`, `checks-05` |
| Partition clock insertion at SS | about 250 ps | 262.5 ps mean over 3,021 registers (216.2 to 348.4 ps) in the own check | `checks-05`, 65382bd |
| Port skew at partition ports | 30 ps | 68.5 ps at SS and 33.2 ps at FF (own check, at `u_part_x0/cross_rst`; 62.6 ps without the resets); sign-off's port-register skew against the mean passes at every corner | `checks-05`, `top-16` |
| Static IR drop | 0.6% a partition, 1.4% in the top, 2% a rail in all | sign-off: partition 0.44% VDD and 0.43% VSS fed at the 868 crossings of the top's M6 straps, top 1.78% VDD and 1.79% VSS fed at the 648 crossings of the chip's M8 rows, with each partition's current on one row; own check (2 mW a register file, vectorless, same feeds): partition 1.066% and 1.501%, top 1.502% and 1.368% with each partition's current spread over its area, totals 2.568% and 2.869% | `partition-22`, `top-16`, `checks-05` |
| DRC, LVS, routing, equivalence, gate simulation | no violation | pass at both levels and in both revisions of the top (LVS traces metal to pins, as the kit has no device deck) | `partition-22`, `top-16` |
| Slew | 320 ps | partition: no pin over at SS, TT or FF; top: 52 pins over at SS (42 at TT, 60 at FF), worst 387 ps, at the fit engine's inputs and one placement repeater | `partition-22`, `top-16` |

## Using the repository

You need the installed tools of the ASAP7 flow machine: OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required. Only `SIGNOFF PASS` from that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through placement with the floorplan check, and `signoff run --early` on the placed partition and the synthesized top |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make bench-negative` | bench runs on broken copies of the RTL and cases, each of which must fail |
| `make partition-synth` to `partition-final` | the partition stages (`-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`), each saving its database under `build/nse_partition/` |
| `make partition-eco`, `partition-touchup`, `partition-timing`, `partition-views`, `partition-signoff` | the repair of slew, setup and hold on the extracted routed partition and its second route, then two touch-up rounds (`touchup`, `touchup2`) that each repair again on the extracted wires and route only the changed nets and the signal nets beside them over the other wires, the hold stage (`partition-hold`) that swaps cells on the last failing hold paths to RVT, timing one corner a session, the Liberty views and LEF for the top, and the full sign-off run |
| `make partition-eco-sat` | the saturating revision as an ECO on the final base partition through the touch-up stage, under `build/nse_partition_sat/` (`PARTITION_ECO_BASE` names another base folder); `partition-sat-check-bad` shows its endpoint check failing on the base |
| `make top-synth` to `top-final`, `top-signoff` | the top stages on the partition's views (`-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final`), and its full sign-off run; `top-eco` is the routed repair: it can take delay buffers out of the clock chains of the tap leaves whose input hold fails and route only those chain nets again over the other wires, then swaps cells in place to their SLVT twins for slew and setup and to their RVT twins for hold, which moves no wire, and last puts hold buffers in front of the registers of the input paths still short of hold, a buffer for the far half of the loads of each large net over the slew limit and a larger driver for each small one, legalized beside cells that stay where they are, and routes only the changed nets again (`eco_hold.tcl`); the clock step is out of the default flow (`TOP_ECO_CLOCK=1`) |
| `make top-sat-final`, `top-sat-signoff`, `partition-sat-signoff` | the saturating revision's top (the base top's layout with the revision's partition merged into the GDS, after `top-sat-abstract-check` finds the two partition abstracts equal; `top-sat-abstract-check-bad` shows it failing on a moved pin) and the full sign-off runs of that top and of the revision's partition |
| `make check-scan`, `check-flat-timing`, `check-targets`, `check-all` | the project's own checks of the layout, each with a `-bad` target that shows it failing |
| `make signoff` | every level to GDS, then the sign-off command at each level and the own checks; it fails until every level gives `SIGNOFF PASS` |
| `make handoff`, `handoff-check`, `handoff-check-committed`, `handoff-check-bad` | the hand-off folder of each revision under `build/handoff/` (merged GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode and a manifest), the manifest check (which also requires setup and hold arcs on every signal input of each view, a clock-to-output arc on every output, and no clock-crossing exception in shift mode), the same view check on the committed views alone, and the checks on broken copies; `handoff-sat-views` writes the saturating partition's views first |

Make `build/` a link to a folder under `/var/cache` before a long run. A stage is redone only when the content of its inputs changes.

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
| `views/` | the hand-off views of each revision (top LEF, Liberty at SS, TT and FF, SDC of each mode), generated by `make handoff` and compared with those just built by sign-off (`[[rebuilt]]`) |
| `runs/` | the run table and the record of each run that decided something |

## Status

The RTL was frozen at commit `635a1c7` (specification, RTL freeze); commit `197aa90` changed the hold-register crossing and the saturating revision's clear crossing after it, to mend the transfers lost after a reset (run `function-05`). Landed: the specification with the cases of a second review, the RTL of both levels at full size with `LAGS = 2`, the reference model and the twelve-run testbench with its directed cases (coverage 100% in the partition, 99.7% lines and 97.6% branches in the top), both levels routed to GDS with a full `signoff run` each, a setup ECO stage on the routed top, and the project's own checks.

Closed on the RTL before commit `197aa90`:

- Partition (runs `partition-11` to `partition-22`): signed off. The grid at a 2.7 um strap pitch meets the drop limit, and the gathered clock gates, SLVT tree and chain order bring the insertion to 225 ps and the tree stage's hold buffers to 298. The routed repair (`make partition-eco`) repairs the extracted routed partition at SS, TT and FF and routes it again; the touch-up (`make partition-touchup`) repairs once more on the extracted wires and routes the changed nets and the signal nets beside them over the other wires (run `partition-16`). That left hold at the register files' write inputs, which need 50 ps of library hold: -21.4 ps at FF. Every attempt to mend it with new cells needed a route that moved other paths (run `partition-17`), so the hold stage (`make partition-hold`) swaps 156 cells on the failing paths to their RVT twins, which keep outline and pins, and no wire moves (run `partition-18`). `make` rebuilt that stage in this session with the same 156 swaps, and the full sign-off of the result passes (run `partition-22`, 29 checks).
- Saturating revision of the partition (runs `function-03`, `function-04`, `partition-20` to `partition-23`): a change set of two modules in `rtl/sat/` with its own design file, bench cases and mutants, built as an ECO of the signed-off base partition (`make partition-eco-sat`) that keeps pins, placement and clock tree: 216 cells added (at most 300) and 34 swapped in place, setup +2.3 ps and hold +1.2 ps. Its patch is checked endpoint by endpoint on an unrouted copy of the base before routing, since a first patch had put five ring node registers right only in random simulation (run `partition-20`). Its full sign-off passes (run `partition-23`, 30 checks), and its views (`make handoff-sat-views`) give the base's abstract, line for line apart from the header comment.
- Hand-off (run `handoff-03`): `make handoff` writes both revisions' folders from the final databases of run `top-16`, with a manifest each, and their LEF, Liberty and SDC are committed under `views/` and compared by sign-off (`[[rebuilt]]`, 6 of 6 at each top). The scan flush passes on all 16 chains of the base revision's final top (run `checks-05`) and of both revisions' earlier top (run `checks-03`), with the lengths that `doc/integration.rst` gives.

Open:

- Layout of both levels with the new crossing. Run `partition-24` (`runs/partition-24.rst`) laid the partition out again from synthesis: clean route, routed repair and touch-up, with two M4 shorts left where kept wires of two nets touch a register file's east edge (the touch-up reroutes only nets beside its changes, so it kept them). Its hold stage, finish, views and sign-off, the saturating revision's ECO on that base (whose `[frozen]` list names cells of the old base and must be written again from the new patch), the top in both revisions, and the hand-off views follow. The committed views under `views/` are those of run `handoff-03`: `make handoff-check-committed` fails on them, as it must, with 214 `tap_data` inputs per view without setup or hold (written before the view scripts read the RVT Liberty) and the four clock-crossing exceptions in the shift-mode SDC. A clean-checkout rebuild of the partition took about five hours to the touch-up at 8 threads in this session, so a rebuild of the partition followed by the top does not fit in one session.

- Top sign-off (run `top-16`, both revisions, `runs/top-16-tree.rst`): the tree stage balances the leaves to the latest leaf, gives a lone flop its own clock buffer and repairs the tap inputs' hold with the delay cells beside the tap registers; global routing sees the partitions through a copy of their abstract without its full-area M5 obstruction, which had cost half of the M6 tracks over them, so the soft-bit bus now runs straight on M6 over the partitions. The routed repair swaps cells only: its clock step, which takes buffers out of late tap leaves, left 72 routing violations beside the supply rails and is out of the default flow. Port skew and clock slew now pass. The full sign-off fails, in both revisions, on:
  - hold at tap inputs: met in func at SS and TT, -1.9 ps at FF on 2 endpoints; in shift, where every input has 0 ns of hold budget, -11.9, -16.8 and -21.9 ps at SS, TT and FF (top-15: -19.6 and -39.6 ps at SS). The worst tap leaf has eight balancing buffers and is clocked 76 ps after the mean; the tree stage should not delay tap leaves past the mean. A routed step that puts hold buffers on these inputs and mends the slew nets (run `top-17`, `runs/top-17-hold.rst`: 269 buffers, hold +2.0 ps or more estimated at every corner, setup unchanged) did not route clean: the incremental route kept 114 violations, most between the supply rails and clock tree nets that it had not changed, as the clock step's route had; routed again with no change, the same top shows 70 of them, so they come from reading the routed top back into the router. The step is out of the default flow until sign-off judges a run of it.
  - slew on 52 pins at SS (42 at TT, 60 at FF), worst 387 ps, at the fit engine's inputs and a placement repeater (top-15: 402 pins, 740 ps, on the soft-bit bus). They lie on five nets: two buffers with 72 and 65 loads in the strip and three INVx2 drivers of soft-bit nets in the west bay; the step of run `top-17` split the first two and resized the others, which cleared every pin in its estimate, but its route did not close.
  - static IR drop 1.78% VDD and 1.79% VSS against 1.4%, worst over a partition, with the grid fed only from the chip's M8 rows. The analysis draws each partition's whole current on the row through its centre. The own check, fed at the same points, reads about the same with one node a partition (1.891% and 1.940%, at 7% more partition power) and 1.502% and 1.368% with each partition's current spread over its area (run `checks-05`, vectorless), worst among the top's own cells in the strip and the middle channel beside it; that is where the grid needs strengthening next (`runs/checks-04-ir.rst`). Moving the chip's M8 rows so that one runs along the strip's centre line read worse at sign-off (2.11%) and moved the own check's worst to the die's south edge (1.542%; run `top-17-feed`), so the rows stay where they were.
- Own checks on the final databases (run `checks-05`, final top of run `top-16`): flat setup meets timing in both modes at SS and FF, and the tap-to-partition boundary now holds (+1.9 ps at FF); the soft-bit latency, SLVT share, channels, aspect and partition insertion meet the plan, and the scan flush passes on every chain. Misses: flat hold in shift at the tap inputs (-26.4 ps at SS, -18.8 ps at FF); hold inside a partition at -1.3 ps flat at FF (2.0 ps alone, so the partition's margin is under the 4 to 6 ps that flat timing takes); port skew 68.5 ps at SS and 33.2 ps at FF against 30 ps, at `u_part_x0/cross_rst`; IR at the top 1.502% on VDD against 1.4%, and totals 2.568% and 2.869% against 2% (vectorless: the partition reads 1.066% and 1.501% against sign-off's 0.44%); and seven placement repeaters of the base partition that drive nothing and carry no wire (the saturating ECO removes them).
- Release 1.0: not made. A clean-checkout `make signoff` of both revisions needs about ten hours (partition 4 to 5 h, top 4 to 5 h), more than a session; the `--release` runs and the tag `v1.0` wait for a top that signs off.
- Both levels are larger than the estimate: the partition by nearly half at `LAGS = 2`, the top by a factor of 2.5 (most of the top's adders sit in the drain combiner and fit engine, which the flow maps with Kogge-Stone trees and the ABC speed script, and hold repair adds buffers). Run `synthesis-02` gives a smaller setting for the top, which the flow now uses.

Every open item stands in `signoff/pending` with its figure. The sign-off command is required; the project writes no copy of its checks.
