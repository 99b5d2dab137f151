# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Routed nse_top (run top-15)](runs/img/top-15-routed.png)

The picture is the final top of run `top-15`: the eight partitions in two rows of four (north row mirrored), and between them the 30 um strip with the soft-bit stages (green) at the west edge, in the middle channel and at the east edge, the tap registers (blue) along the partition edges, the drain combiner (orange), the fit engine (purple) and the ring and reset logic (cyan). Grey is filler. The soft-bit bus runs over the partitions on M6. The routed partition is in `runs/img/partition-18-routed.png`.

**Both revisions of the partition are signed off; the top of neither revision is.** The full `signoff run` of `nse_partition` ends `SIGNOFF PASS` (run `partition-22`, 29 checks, setup +2.2 ps at SS, hold +2.0 ps at FF), and so does the saturating revision, an ECO of that partition with 216 cells added (run `partition-23`, 30 checks). The top reached its final database on the current floorplan (die 440.262 x 275.130 um, 121,124 um2 under the goal of 124,000) in run `top-15`, whose routed repair now converges, and its full sign-off fails on four things: hold at 5 to 8 tap inputs in `func` (-19.6 ps at SS) and up to 316 in `shift` (-39.6 ps at SS); slew on about 400 pins of the soft-bit bus, whose nets are drawn down into the 12 um middle channel and detour on M2 and M3; port skew (94.8 ps, the first soft-bit stage clocked late) and one clock pin at 149 ps against 60 ps; and IR drop of 1.78% against 1.4% under a partition. The saturating revision's top is the same layout with that revision's partition merged (run `top-sat-01`) and fails on the same items. Run `top-16` changed the top's tree stage (leaves balanced to the latest leaf, a clock buffer beside a lone flop, the tap inputs' hold repaired there with the delay cells beside the tap registers) and its global routing (the partitions seen without the abstract's M5 obstruction, which had cost half of the M6 tracks over them), and routed the top three times. On its last route (`top-16c`) the soft-bit bus runs straight on M6 over the partitions (no net detoured, against 299 in `top-15`), 126 pins miss slew at SS (3 on the bus) and the port registers lie within 31.5 ps of the mean at SS and 18.6 ps at FF in an own timing session; that route has not yet been through the routed repair or a sign-off. Every miss stands in `signoff/pending` with its figure (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition: setup +2.2 ps at SS, met at every corner in both modes; top: setup met at every corner in both modes (+25 ps at SS in the repair's estimate) | `partition-22` (e4dcd2e), `top-15` (dbb7c3e) |
| Hold at SS, TT and FF | met | partition: +13.4, +11.8 and +2.0 ps at SS, TT and FF; top: -19.6, -10.0 and -14.5 ps in func on 5 to 8 tap inputs, -39.6, -30.0 and -34.5 ps in shift on 83 to 316 | `partition-22` (e4dcd2e), `top-15` (dbb7c3e) |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | `partition-09` bench, 635a1c7 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | `partition-09` bench, 635a1c7 |
| Soft-bit bus latency | at most 3 cycles | 3 cycles, 513 of 513 bits (own check on the final top) | `checks-03`, b230638 |
| Partition size (estimate) | 25,000 placed cells | 36,404 placed cells at `LAGS = 2` | `partition-09`, 9e9c382 |
| Top size (estimate) | 15,000 cells | 37,832 placed cells, 5,771 of them hold buffers (run `top-05`); the current top's tree stage adds 1,766 hold buffers | `top-05`, 6cfb850; `top-14` |
| SLVT share | at most 35% of cells | 3.4% (10,847 of 322,685 cells over eight partitions and the top; 8.4% in the top, 2.7% in the partition) | `checks-03`, b230638 |
| Partition starting utilization | 52% | 51.2% | `checks-03`, b230638 |
| Top aspect, channels | 1.6, at most 12 um | 1.600 (440.262 x 275.130 um, 121,124 um2 under the goal of 124,000), six channels of 11.99 um | `top-15`, `checks-03` |
| Partition clock insertion at SS | about 250 ps | 262.5 ps mean over 3,021 registers (216.2 to 348.4 ps) in the own check | `checks-03`, b230638 |
| Port skew at partition ports | 30 ps | 67.7 ps at SS and 54.4 ps at FF (own check, at a tap-driven `sym_data` port); sign-off's port-register skew 94.8 ps against 45.5 ps | `checks-03`, `top-15` |
| Static IR drop | 0.6% a partition, 1.4% in the top, 2% a rail in all | sign-off: partition 0.44% VDD and 0.43% VSS fed at the 868 crossings of the top's M6 straps, top 1.78% VDD and 1.79% VSS fed at the 648 crossings of the chip's M8 rows; own check (2 mW a register file): partition 0.875% and 1.297%, top 1.324% and 1.268%, totals 2.199% and 2.565% | `partition-22`, `top-15`, `checks-03` |
| DRC, LVS, routing, equivalence, gate simulation | no violation | pass at both levels (LVS traces metal to pins, as the kit has no device deck) | `partition-22`, `top-15` |
| Slew | 320 ps | partition: no pin over at SS, TT or FF; top: 402 pins over at SS, worst 740 ps, on the soft-bit bus between its stages | `partition-22`, `top-15` |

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
| `make top-synth` to `top-final`, `top-signoff` | the top stages on the partition's views (`-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final`), and its full sign-off run; `top-eco` is the routed repair: it takes delay buffers out of the clock chains of the tap leaves whose input hold fails and routes only those chain nets again over the other wires, then swaps cells in place to their SLVT twins for slew and setup and to their RVT twins for hold, which moves no wire |
| `make top-sat-final`, `top-sat-signoff`, `partition-sat-signoff` | the saturating revision's top (the base top's layout with the revision's partition merged into the GDS, after `top-sat-abstract-check` finds the two partition abstracts equal; `top-sat-abstract-check-bad` shows it failing on a moved pin) and the full sign-off runs of that top and of the revision's partition |
| `make check-scan`, `check-flat-timing`, `check-targets`, `check-all` | the project's own checks of the layout, each with a `-bad` target that shows it failing |
| `make signoff` | every level to GDS, then the sign-off command at each level and the own checks; it fails until every level gives `SIGNOFF PASS` |
| `make handoff`, `handoff-check`, `handoff-check-bad` | the hand-off folder of each revision under `build/handoff/` (merged GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode and a manifest), the manifest check, and the checks on broken copies; `handoff-sat-views` writes the saturating partition's views first |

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

The RTL is frozen at commit `635a1c7` (`doc/plan.rst`, RTL freeze). Landed: the specification with the cases of a second review, the RTL of both levels at full size with `LAGS = 2`, the reference model and the twelve-run testbench with its directed cases (coverage 100% in the partition, 99.7% lines and 97.6% branches in the top), both levels routed to GDS with a full `signoff run` each, a setup ECO stage on the routed top, and the project's own checks.

Closed:

- Partition (runs `partition-11` to `partition-22`): signed off. The grid at a 2.7 um strap pitch meets the drop limit, and the gathered clock gates, SLVT tree and chain order bring the insertion to 225 ps and the tree stage's hold buffers to 298. The routed repair (`make partition-eco`) repairs the extracted routed partition at SS, TT and FF and routes it again; the touch-up (`make partition-touchup`) repairs once more on the extracted wires and routes the changed nets and the signal nets beside them over the other wires (run `partition-16`). That left hold at the register files' write inputs, which need 50 ps of library hold: -21.4 ps at FF. Every attempt to mend it with new cells needed a route that moved other paths (run `partition-17`), so the hold stage (`make partition-hold`) swaps 156 cells on the failing paths to their RVT twins, which keep outline and pins, and no wire moves (run `partition-18`). `make` rebuilt that stage in this session with the same 156 swaps, and the full sign-off of the result passes (run `partition-22`, 29 checks).
- Saturating revision of the partition (runs `function-03`, `function-04`, `partition-20` to `partition-23`): a change set of two modules in `rtl/sat/` with its own design file, bench cases and mutants, built as an ECO of the signed-off base partition (`make partition-eco-sat`) that keeps pins, placement and clock tree: 216 cells added (at most 300) and 34 swapped in place, setup +2.3 ps and hold +1.2 ps. Its patch is checked endpoint by endpoint on an unrouted copy of the base before routing, since a first patch had put five ring node registers right only in random simulation (run `partition-20`). Its full sign-off passes (run `partition-23`, 30 checks), and its views (`make handoff-sat-views`) give the base's abstract, line for line apart from the header comment.
- Hand-off (run `handoff-02`): `make handoff` writes both revisions' folders from the final databases, with a manifest each, and their LEF, Liberty and SDC are committed under `views/` and compared by sign-off (`[[rebuilt]]`, 6 of 6 at each top). The scan flush passes on all 16 chains of both revisions (run `checks-03`), whose lengths `doc/integration.rst` gives.

Open:

- Top tree stage and global route (run `top-16`, not yet signed off, `runs/top-16-tree.rst`): the leaves are balanced to the latest leaf; a lone flop gets its own clock buffer (its clock pin now 10.5 ps at SS); the tap inputs are repaired to 20 ps past their hold budget, with the delay cells moved beside the tap registers, after the first route showed them driving the 130 um tap wires (144 tap inputs at up to -206 ps of setup). Global routing took half of the M6 tracks above the partition abstract's full-area M5 obstruction and sent the soft-bit bus along the strip; it now routes over a copy of the abstract without it, with M5 closed by region adjustments. On the last route (`top-16c`), before any repair: bus nets at 1.00 of their span, 126 slew pins at SS, setup -46.7 ps on one clock gate enable, hold -23.0 ps on 77 tap inputs, port registers within 31.5 ps (SS) and 18.6 ps (FF) of the mean. A slew repair on the global routes stopped at DPL-0036 and was taken out. Next: `make top-final` from that route, the hand-off views and both tops' sign-off.
- Top sign-off (run `top-15`, both revisions): the routed repair now converges. It takes 177 delay buffers out of the tap leaves' clock chains and hangs 15 leaves one tree level up, which routes clean in four passes over the other wires, then swaps 58 cells to SLVT (setup -28.3 to +25 ps) and 153 to RVT, moving no wire. The full sign-off fails on:
  - hold at tap inputs: -19.6 ps in func and -39.6 ps in shift at SS, on the seven tap leaves that the clock step could not bring early (five kept their buffers for the SI hold of the next flop in their chain, two had no chain left). The cure is in the tree stage: tap leaves timed from the routed wire and chains that do not step from a tap leaf to another leaf, or an HB delay cell on each tap input.
  - slew on about 400 pins of the soft-bit bus (up to 740 ps at SS): all 513 middle-stage flops sit in one column of the 12 um middle channel, and the bus nets detour into it on M2 and M3 (a 99 um net routed over 440 um). SLVT drivers took 77 pins under the limit; the cure is a wider middle channel or the stage split over two channels, which the die's 2,876 um2 under its goal allows.
  - port skew 94.8 ps against 45.5 ps, with the first soft-bit stage clocked up to 95 ps after the mean (as in run `top-14`), and one clock pin at 149 ps against 60 ps at TT (`u_softbit_middle/out_valid`, alone at the die's south edge on a 98 um tree net).
  - static IR drop 1.78% VDD and 1.79% VSS against 1.4%, worst over a partition, with the grid fed only from the chip's M8 rows (7.54% in run `top-06`, before the grid was revised). The analysis draws each partition's whole current on the row through its centre, and the top's own cells see at most 1.30%; M7 is at the kit's widest strap (0.544 um), and a third of its resistance would still leave 1.44% on VSS (run `top-16`).
- Own checks on the final databases (run `checks-03`): the scan flush passes on every chain of both revisions, and the soft-bit latency, SLVT share, channels, aspect and partition insertion meet the plan. Misses: flat hold at the tap inputs (-12.1 ps func and -39.7 ps shift at SS); a tap-to-partition boundary path at -5.3 ps at FF, which the earlier tap clock of the routed repair causes and the top's sign-off on partition views does not see; hold inside a partition at -1.6 ps flat at FF (2.0 ps alone, so the partition's margin is under the 4 to 6 ps that flat timing takes); port skew 67.7 ps against 30 ps at a tap-driven port; IR totals 2.199% and 2.565% against 2% (the top alone meets 1.4%, the partition's grid reads 0.875% and 1.297% against 0.6%); and seven placement repeaters of the base partition that drive nothing and carry no wire (the saturating ECO removes them).
- Release 1.0: not made. A clean-checkout `make signoff` of both revisions needs about ten hours (partition 4 to 5 h, top 4 to 5 h), more than a session; the `--release` runs and the tag `v1.0` wait for a top that signs off.
- Both levels are larger than the estimate: the partition by nearly half at `LAGS = 2`, the top by a factor of 2.5 (most of the top's adders sit in the drain combiner and fit engine, which the flow maps with Kogge-Stone trees and the ABC speed script, and hold repair adds buffers). Run `synthesis-02` gives a smaller setting for the top, which the flow now uses.

Every open item stands in `signoff/pending` with its figure. The sign-off command is required; the project writes no copy of its checks.
