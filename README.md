# Tubesnout-NSE

Tubesnout-NSE is the linear and nonlinear noise separator of one line port of an 800G coherent DSP. Every window it taps 32 soft 16QAM symbols a cycle from carrier recovery and reports the white ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It also carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block in exactly three cycles. It is built in ASAP7 at 1.1 GHz as eight hardened copies of `nse_partition` under `nse_top`, with 64 two-port register files, and its configuration and results travel on a register ring on a 200 MHz clock of their own.

![Placed nse_partition (run partition-06)](runs/img/partition-06-tracks.png)

The picture is the placed partition of run `partition-06`: the eight register files in four lane columns at the south edge, the bin engines in the two channels facing their pins, the accumulators in the band between the channels, and the error units and multipliers on the strip side under the port edge.

**The design is not signed off.** It has reached a placed partition, a first clock tree and global route of the partition, and a synthesized top; detailed routing, GDS and the full sign-off run at every level are still open (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 909 ps | partition placed WNS +13.5 ps, TNS 0 | `partition-06`, 635a1c7 |
| Throughput | 32 symbols a cycle, no stall | 32.000 (bench figure `symbols_per_cycle`) | bench `workload`, 635a1c7 |
| Fit inside the shortest window | at most 4,096 cycles | 1,024 cycles (bench figure `fit_cycles`) | bench `workload`, 635a1c7 |
| Soft-bit bus latency | at most 3 cycles | exactly 3 cycles | bench `softbit`, 635a1c7 |
| Partition size (estimate) | 25,000 placed cells | 33,599 placed cells at `LAGS = 2` | `partition-06`, 635a1c7 |
| Top size (estimate) | 15,000 cells | 27,190 synthesized cells at `LAGS = 2` | `top-02`, flow files as in ac7d48c |
| SLVT share | at most 35% of cells | 2 cells (0.0%) at placement | `partition-06`, 635a1c7 |
| Partition starting utilization | 52% | 51.9% | `partition-06`, 635a1c7 |
| Partition after the clock tree, estimated wires | setup and hold met at SS and FF | setup -11.8 ps at SS (one endpoint), hold +4.5 ps at SS and +9.7 ps at FF | `partition-07`, flow files as in b64d18f |
| Partition detailed route | no violation | stopped at 51 violations (pins beside M5 straps) | `partition-07`, flow files as in b64d18f |
| Extracted timing, routing checks, DRC, LVS, IR drop, power | as the locked limits | not yet run | |

## Using the repository

You need the installed tools of the ASAP7 flow machine: OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is required. Only `SIGNOFF PASS` from that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with the floorplan check, and `signoff run --early` on the placed partition and the synthesized top |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make partition-synth`, `partition-floorplan`, `partition-place`, `partition-check`, `partition-cts`, `partition-route` | the partition stages, each saving its database under `build/nse_partition/` (`partition-final`, the GDS stage, has not been run yet) |
| `make top-synth` | the top's synthesis with the partitions as black boxes |

Make `build/` a link to a folder under `/var/cache` before a long run. A stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the review table (`design_review.rst`) and the verification plan (`verification.rst`) |
| `rtl/`, `macros/` | the SystemVerilog RTL and the register file model |
| `model/`, `tests/` | the reference model, its generated cases and the project's own tests |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the SDC of each level by mode |
| `flow/` | the flow settings, hooks and make stages of each level |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI steps and the project's own checks |
| `runs/` | the run table and the record of each run that decided something |

## Status

Landed: the specification, the RTL of both levels at full size with `LAGS = 2` (set from the first synthesis), the reference model and the twelve-run testbench (passing at both levels), the partition flow through detailed placement on the planned floorplan, the top's synthesis and constraints, and the project's four-state and floorplan checks.

Open:

- The partition's first clock-tree pass (run `partition-07`) builds two scan chains and a stock tree, but the register files' early clock branch is not there yet, insertion is about 320 ps against the planned 250, and detailed routing stops at 51 violations from north-edge pins beside the M5 straps. The top's tree, routing, GDS, timing views and the full `signoff run` at both levels are not done, nor RTL freeze and the overflow ECO.
- Both levels are larger than the estimate: the partition by a third at `LAGS = 2`, the top by nearly a factor of two (the drain combiner and fit engine synthesize without ABC).
- The partition-level mutant draw catches fewer control mutants than the bar; the open survivors are listed in `signoff/pending`.
