# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Routed nse_top (run top-14)](runs/img/top-14-routed.png)

The picture is the routed top of run `top-14`, before any routed repair: the eight partitions in two rows of four (north row mirrored), and between them the 30 um strip with the soft-bit stages (green) at the west edge, in the middle channel and at the east edge, the tap registers (blue) along the partition edges, the drain combiner (orange), the fit engine (purple) and the ring and reset logic (cyan). Grey is filler. The soft-bit bus runs over the partitions on M6. The routed partition is in `runs/img/partition-18-routed.png`.

**Both revisions of the partition are signed off; the top is not.** The full `signoff run` of `nse_partition` ends `SIGNOFF PASS` (run `partition-19`, 28 checks), with setup +2.2 ps at SS and hold +2.0 ps at FF after the last hold misses were mended by RVT swaps that move no wire. The top's last full run (run `top-06`) ends FAIL on hold at its tap inputs, slew on long repeated wires, one clock slew pin and IR drop on the strip's edge rails, and the saturating revision signs off as an ECO of that partition (run `partition-21`). Every miss stands in `signoff/pending` with its figure (see Status).

**The top's sign-off figures predate its current floorplan.** Since run `top-07` the top is built with the soft-bit bus over the partitions, a 30 um strip and a die of 440.262 x 275.130 um (121,124 um2 against the goal of 124,000), a grid fed from the chip's M8 rows, and an early-clocked tap and drain-return leaf. Run `top-10` routed that floorplan without a violation but did not reach its final database, so the table still gives the top's sign-off figures of run `top-06`. The partition's figures come from the full sign-off of run `partition-19`, whose flow registers `rst` at the port.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition: setup +2.2 ps at SS, met at every corner in both modes; top: setup met at every corner in sign-off | `partition-19` (e498108), `top-06` |
| Hold at SS, TT and FF | met | partition: +13.4, +11.8 and +2.0 ps at SS, TT and FF; top: -4.9 ps worst in func and -24.9 ps in shift, at tap inputs | `partition-19` (e498108), `top-06` |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | `partition-09` bench, 635a1c7 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | `partition-09` bench, 635a1c7 |
| Soft-bit bus latency | at most 3 cycles | 3 cycles, 513 of 513 bits (own check on the top's tree database) | `checks-01`, eea60ea |
| Partition size (estimate) | 25,000 placed cells | 36,404 placed cells at `LAGS = 2` | `partition-09`, 9e9c382 |
| Top size (estimate) | 15,000 cells | 37,832 placed cells, 5,771 of them hold buffers | `top-05`, 6cfb850 |
| SLVT share | at most 35% of cells | 0.4% (1,313 of 321,880, top on its tree database) | `checks-01`, eea60ea |
| Partition starting utilization | 52% | 51.9% | `checks-01`, eea60ea |
| Top aspect, channels | 1.6, at most 12 um | 1.600 (455.814 x 284.850 um), channels of 11.99 um | `top-05`, 16a01aa |
| Partition clock insertion at SS | about 250 ps | 225.0 ps mean in the view (186.1 to 279.7 ps); the own check (306 ps on `partition-08`) not run again | `partition-11` |
| Static IR drop | 0.6% a partition, 1.4% in the top | partition 0.44% VDD and 0.43% VSS, fed at the 868 crossings of the top's M6 straps; top 7.54% VDD and 2.26% VSS on the strip's edge rails | `partition-19`, `top-06` |
| DRC, LVS, routing, equivalence, gate simulation | no violation | pass at both levels (LVS traces metal to pins, as the kit has no device deck) | `partition-19`, `top-06` |
| Slew | 320 ps | partition: no pin over at SS, TT or FF; top: 141 pins over at SS, worst 470 ps | `partition-19`, `top-06` |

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
| `make top-sat-final`, `top-sat-signoff`, `partition-sat-signoff` | the saturating revision's top (the base top's layout with the revision's partition merged into the GDS, after a check that the two partition abstracts are equal) and the full sign-off runs of that top and of the revision's partition |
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
| `scripts/` | CI steps and the project's own checks |
| `runs/` | the run table and the record of each run that decided something |

## Status

The RTL is frozen at commit `635a1c7` (`doc/plan.rst`, RTL freeze). Landed: the specification with the cases of a second review, the RTL of both levels at full size with `LAGS = 2`, the reference model and the twelve-run testbench with its directed cases (coverage 100% in the partition, 99.7% lines and 97.6% branches in the top), both levels routed to GDS with a full `signoff run` each, a setup ECO stage on the routed top, and the project's own checks.

Closed:

- Partition (runs `partition-11` to `partition-19`): signed off. The grid at a 2.7 um strap pitch meets the drop limit, and the gathered clock gates, SLVT tree and chain order bring the insertion to 225 ps and the tree stage's hold buffers to 298. The routed repair (`make partition-eco`) repairs the extracted routed partition at SS, TT and FF and routes it again; the touch-up (`make partition-touchup`) repairs once more on the extracted wires and routes the changed nets and the signal nets beside them over the other wires (run `partition-16`). That left hold at the register files' write inputs, which need 50 ps of library hold: -21.4 ps at FF. Every attempt to mend it with new cells needed a route that moved other paths (run `partition-17`), so the hold stage (`make partition-hold`) now swaps 156 cells on the failing paths to their RVT twins, which keep outline and pins, and no wire moves (run `partition-18`). Its database signs off (run `partition-19`). No views of it are written yet, so the top still runs on those of run `partition-11`.

Open:

- Top sign-off misses (run `top-06`): hold at the tap inputs (func -4.9 ps, shift -24.9 ps, because the tap registers are clocked about 90 ps after the mean arrival and the flow repairs only to the func budget), slew on 141 repeater inputs (worst 470 ps), one lockup latch clock pin at 87 ps against 60 ps at TT, and IR drop on the strip's outermost rails (VDD 7.54%, VSS 2.26%), whose via stacks the grid script leaves out. Each needs the top to be routed again.
- Top (runs `top-08` to `top-14`): with SLVT clock cells, chains ordered by clock leaf, HB delay cells for hold and the soft-bit pins over the partition rows, the tree stage needs 1,684 hold buffers instead of 5,794. With the middle soft-bit fence over the partition rows only, global routing ends without overflow after 5 rounds (die 121,124 um2 under the 124,000 goal), and every strip rail has a via stack at least every 5.4 um. Run `top-10` skips the repair after global routing, which had stopped with DPL-0036 on long-wire repeaters over the partitions, and routes the top without a violation in 106 minutes (views of run `partition-11`). On its extracted wires the routed top has setup -101.0 ps at SS on one endpoint, hold -19.1 ps at FF (149 endpoints) and 4,859 slew pins on the scan enable's tree; the new routed repair stage (`make top-eco`) repairs them to +33.1 ps and +8.0 ps before its second route, which did not finish in the run. A trial that routed the whole repaired top again from a new global route ended clean but at setup -254.7 ps and 1,066 slew pins (run `top-11`), so the stage routes only the changed nets and their neighbours over the old wires; a trial of that on the same database stood at 1,461 detailed-route violations after two passes when the run ended. Run `top-13` found the cause of those slew pins: the tree stage moved the scan enable's whole buffer tree to the centre of its 6,126 loads, and nothing repaired slew after it. The tree stage now leaves that tree where placement spread it and repairs slew after the scan stitch (4,145 to 0 at the tree stage, 4,684 to 70 at global route), and `make top-hold` mends hold on a routed top by RVT swaps that move no wire (func hold met at SS, TT and FF on the routed database of run `top-10`; shift hold at the tap inputs still -31.5 ps at FF, where only an earlier tap clock or a delay cell helps). On the signed-off partition's views the top now routes clean with 481 slew pins and hold at -28.3 ps in func and -40.9 ps in shift on its extracted wires, which RVT swaps bring to -22.7 ps in func (run `top-14`); the rest needs the routed repair, whose reroute has not yet converged on a full run. The top has no final database or sign-off run on this floorplan, so the misses of run `top-06` (hold at the tap inputs, slew, one lockup latch clock pin, IR drop on the strip's edge rails) and the die-area goal (129,839 um2 routed) stand in `signoff/pending`.
- Hand-off: `make handoff` and the integration notes (`doc/integration.rst`) are in; the views were tried on the older databases only (run `handoff-01`), and no view is committed.
- The saturating revision (the functional ECO) is built as a change set of two modules in `rtl/sat/` with its own design file and sign-off configuration (`make function-sat`, run `function-03`), and its bench aims a clear at the cycle of an overflow, ends a window on an overflow and places resets of either domain in each cycle of the flag crossings (run `function-04`). Its ECO (`make partition-eco-sat`) signs off on the signed-off base (run `partition-21`, `SIGNOFF PASS`, 29 checks): pins, placement and clock tree kept, 216 cells added (at most 300) and 34 swapped in place, setup +2.3 ps and hold +1.2 ps. A first patch had put five ring node registers right by a substitution judged on random simulation alone, which sign-off caught (run `partition-20`); the stage now checks every endpoint of its patch on an unrouted copy of the base before routing. The revision's views, the top with the saturating partition and its chain lengths are open.
- Both levels are larger than the estimate: the partition by nearly half at `LAGS = 2`, the top by a factor of 2.5 (most of the top's adders sit in the drain combiner and fit engine, which the flow maps with Kogge-Stone trees and the ABC speed script, and hold repair adds 5,771 buffers). Run `synthesis-02` gives a smaller setting for the top, which the flow now uses.

Every open item stands in `signoff/pending` with its figure. The sign-off command is required; the project writes no copy of its checks.
