Run top-13: the scan enable's slew at its cause, and hold by threshold-voltage swap
=================================================================================

On its extracted wires the routed top of run ``top-10`` had 4,859 slew violations, nearly all on the scan enable's
tree. This run finds where the flow left them, changes the tree stage, and takes the top through the tree stage and
global routing again with ``make`` at 4 threads on the partition views of run ``partition-11`` (build of run
``top-10`` copied). It also mends hold on the routed database of run ``top-10`` by swapping cells to their RVT twins
(``make top-hold``) and reads the one setup path under 0. The flow files are those of the working tree on top of
0643094. No detailed route was started, because global routing still left 70 slew violations.

Cause of the slew violations
----------------------------

Each database of run ``top-10`` was timed at SS with the flow constraints (``scan_en`` and ``test_mode`` free), the
platform's wire settings and clock wires on M5, as the stages do. ``scan_en`` is neither dont-touch nor ideal, and the
flow constraints that repair reads hold no case analysis on it.

.. list-table::
   :header-rows: 1

   * - Database (run ``top-10``)
     - Slew violations at SS
     - On the ``scan_en`` tree
     - Worst
   * - placed, estimated wires
     - 584
     - 408 SE pins of the west and east soft-bit stages
     - 618.8 ps
   * - tree stage, estimated wires
     - 4,145
     - 3,915 (3,913 SE pins)
     - 2,053.7 ps
   * - routed, extracted
     - 4,853
     - 4,293 (4,289 SE pins)
     - 1,356.3 ps

Placement repaired 128 violations (``repair_design -slew_margin 30``, 215 buffers) and left the ``scan_en`` tree spread
over the core: its 177 buffers stood between x = 27.3 and 411.4 um and y = 3.0 and 260.6 um, and no net of the tree
was longer than 122.5 um. The soft-bit stage flops were moved to their bits' rows after that repair (1,539 flops, 847
cells lifted off the partitions), and the 408 SE pins over the limit in the placed database are all on those flops.

The tree stage's preparation moves every port buffer and the repeaters behind it to the centre of the pins they
serve. For ``scan_en`` that walk takes the whole repair tree, so all 177 buffers went to the centre of its 6,126
loads. After legalization they stood in one box of 11.4 by 11.9 um (x = 221.0 to 232.4 um, y = 130.4 to 142.3 um), and
each drove its old leaf across the die, up to 335 um of half-perimeter on a 52-pin net::

    cts prepare: 2054 port buffers and repeaters moved next to the cells they serve

The stage then stitched and reordered the chains, but never repaired design rules: ``cts_finish.tcl`` repairs setup
and hold only, and the route stage skips its repair (``SKIP_INCREMENTAL_REPAIR = 1``). The other 560 routed
violations came from the same moves and the stitch: repeaters of the soft-bit inputs moved next to their flops and
left the port to drive the long wire (``place*`` inputs on ``softbit_west_data`` nets), chain nets from the last
ring_clk flop to a lockup latch (``u_top_regs/_0073_``, 253 um), and ``scan_in`` port nets.

Fix and figures
---------------

The tree stage now leaves the tree of a port with over 50 loads where placement put it (``cts_prepare.tcl``, 1,877
buffers moved instead of 2,054), and repairs slew and capacitance with the flow's 30% margin after the stitch, the
chain order and the moves, ahead of setup and hold repair (``cts_finish.tcl``)::

    cts finish: 639 slew violations before repair
    [INFO RSZ-0034] Found 552 slew violations.
    [INFO RSZ-0039] Resized 123 instances.
    [INFO RSZ-0038] Inserted 1194 buffers in 546 nets.
    cts finish: after repair, 0 slew and 0 capacitance violations
    worst slack max 11.65
    worst slack min 9.02

The ``scan_en`` buffers of the new tree database again span x = 27.3 to 412.1 um and y = 3.0 to 260.6 um. The stage
took 336 s. Global routing was run alone (the ORFS step ``do-5_1_grt`` with the flow's settings) and ended without
overflow after 5 extra rounds, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-10``
     - Run ``top-13``
   * - slew violations, tree stage (SS and FF in the stage, estimated wires)
     - 4,145 at SS
     - 0
   * - slew violations, global route (stage report)
     - 4,684
     - 70
   * - worst slew pin, global route
     - 1,772 ps (``u_softbit_east/out_data[510]`` SE)
     - 439.6 ps (``u_drain_combiner/high3[2]`` SE)
   * - setup / hold after the tree stage's repair
     - +14.58 / +9.68 ps
     - +11.65 / +9.02 ps
   * - hold buffers of the tree stage
     - 1,684
     - 1,705
   * - setup / hold at global route (SS and FF)
     - -57.50 / -19.87 ps
     - -64.02 / -19.65 ps
   * - global-route wire length
     - 713,328 um
     - 703,169 um

In both modes at SS, TT and FF the tree database has no slew violation (``make top-mode-report``), with setup at least
+2.7 ps (func SS) and hold at least +4.7 ps (shift FF), against +4.9 and +5.6 ps on the database of run ``top-10``.

69 of the 70 pins left at global route are on one leaf of the ``scan_en`` tree (``net7721``, 98 SE pins in a box of
31 by 13 um in the drain combiner, driven by a BUFx10), and one is a soft-bit repeater input on a 99 um net driven by
an INVx2 (``softbit_middle_data[205]``). Both passed the tree stage's repair on estimated wires.

A repair after global routing was tried in ``global_route_finish.tcl``: ``repair_design`` with the 30% margin on
global-route parasitics found 406 violations and inserted 370 buffers in 327 nets, 37 new cells were moved off the
partitions, and detailed placement still stopped with DPL-0036 on 21 long-wire repeaters (``wire11016`` to
``wire11256``). The trial was taken out.

Hold by threshold-voltage swap
------------------------------

``eco_vt.tcl`` follows the partition's hold round: each cell on a path under 2 ps of hold takes its RVT twin, whose
outline and pins are checked to be those of the cell, so no wire moves and the extraction of run ``top-10``
(``eco/routed.spef``) stays valid. Each corner reads its own partition view. A swap is kept only while setup stays at
2 ps, or at the -101.0 ps where it started, and every path through the cell keeps its slack or 2 ps. It runs twice.
The first pass times the flow constraints, the second the shift constraints, but only paths from the inputs. The
shift pass is needed because with ``scan_en`` high the timer passes no clock through the clock gates, so shift mode
takes its mean arrival over 2,948 registers instead of 5,768, and its port reference was 14.7 ps earlier at FF than
that of the flow constraints (242.9 against 257.6 ps, ``tap_data[503]`` to ``u_tap_y1/sym_data[23]``).

::

    vt: 173 data cells and 2 clock cells swapped to RVT
    vt: swapped, fast, setup 207.6 ps (0 endpoints under 0), hold -15.4 ps (58 endpoints under 0)
    vt: 346 data cells and 0 clock cells swapped to RVT

The flow pass swapped 169 BUFx2, 3 BUFx10 and one HB4xp67, and the partitions' clk branch buffers
(``clk_partition_west_branch`` and ``clk_partition_east_branch``). The shift pass swapped 318 input buffers, 20 HB4xp67
hold cells and 8 long-wire repeaters. On the swapped database, no swapped data cell carries a path with less than
184.3 ps of setup slack at SS. Hold from ``make top-mode-report`` with ``TOP_MODE_SPEF`` (one corner a session, worst
hold and endpoints under 0):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Routed (``top-10``)
     - After the flow pass
     - After both passes
   * - func SS
     - -4.0 ps (1, drain return)
     - +17.0 ps
     - +17.0 ps
   * - func TT
     - -2.0 ps (2)
     - +11.8 ps
     - +11.8 ps
   * - func FF
     - -6.8 ps (32: 30 drain returns, 2 taps)
     - +2.5 ps
     - +2.5 ps
   * - shift SS
     - -39.4 ps (370 taps)
     - -28.7 ps (353)
     - -28.7 ps (165)
   * - shift TT
     - -32.7 ps (402 taps)
     - -26.4 ps (402)
     - -26.4 ps (271)
   * - shift FF
     - -35.2 ps (433 taps, 73 first soft-bit stage)
     - -31.5 ps (433, 73)
     - -31.5 ps (385, 7 at -0.1 ps)

Setup is unchanged: -101.0 ps at SS, +99.9 ps at TT and +209.3 ps at FF in func mode.

Func hold is met at every corner. What is left is shift mode at the tap inputs, where the path holds nothing but the
port buffer, already RVT::

    0.0  259.0 v input external delay
   14.7  273.7 v tap_data[503] (in)
   19.5  293.2 v input1015/Y (BUFx2_ASAP7_75t_R)
    0.0  293.3 v u_tap_y1/sym_data[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  295.5  295.5   clock network delay (propagated)
          -15.4   slack (VIOLATED)

(flow constraints, FF; -31.5 ps against the shift reference). The tap registers are clocked 36 to 52 ps after the port
reference at FF, and their 0 ps shift budget needs about 30 ps more delay than an RVT port buffer gives. Only a delay
cell or an earlier tap leaf mends them, and both need routing. The tree stage times these paths with positive hold
(shift FF +5.6 ps on the tree database of run ``top-10``), so the gap opens between placement estimates and extracted
wires.

Setup at SS
-----------

The endpoint at -101.0 ps is the enable of the fit engine's clock gate (``u_fit_engine/u_fit_clock_gate/u_icg/ENA``),
from the synchronized reset ``u_reset_ctrl/rst`` through its fan-out tree: INVx4 (16 loads), ``place7353`` BUFx3 (15),
INVx4 (38), ``place6265`` BUFx5 (57) and a NAND2x1_SL. The gate's clock arrives 245 ps before the launching register's
(208.0 against 452.7 ps), the wires of the fan-out take 236 ps, and the NAND's input slew is 341 ps.

Swapping the five LVT cells and the clock gate to SLVT, one at a time on the same session, gave -81.8, -72.6, -49.5,
-36.2, -20.2 and -3.7 ps. So the old ECO's SLVT swap does not mend this endpoint alone, and the last step moves the
fit engine's gated clock too. The slew repair of the routed repair stage mended it (+33.1 ps at SS, run ``top-10``),
which needs routing, as does sizing the NAND up or buffering the last hop. At global route the new tree database reads
-64.02 ps (SS and FF); which endpoint that is was not read.

Checks
------

The twin check of ``eco_vt.tcl`` was run on a database whose RVT library had every cell width changed (a copy of the
kit's LEF in the build folder). It stopped at the first swap and wrote no database::

    Error: eco_vt.tcl, 218 vt: BUFx2_ASAP7_75t_R differs from BUFx2_ASAP7_75t_L in outline or pins

On the new tree database ``make top-scan-check`` traced all 6,116 top scan flops on the 16 chains and caught the
broken chain, and ``make top-dead-check`` found every cell loaded and caught the added buffer.

Not done
--------

- Global routing still leaves 70 slew violations, so no detailed route was started and there is no routed database of
  the new tree. A repair on global-route wires needs new cells kept off the partitions, which the trial above did not
  manage. A fanout limit in the tree stage's repair could split the 98-pin leaf, but would leave the soft-bit net.
- The swapped database (``build/nse_top/hold/swapped.odb``) is not fed to the finish: its GDS merge, LEF and reports do
  not take the RVT cells yet, as the partition's finish does. No GDS or ``signoff run`` was made, and the hold figures
  are those of the project's mode report, not of sign-off.
- Shift hold at the tap inputs (-31.5 ps at FF, 385 endpoints) and the setup endpoint at -101.0 ps stay open.
- The two clock swaps delay both partition clk branches. Their effect on each partition port path was not read beyond
  the worst slack of each mode.
- ``make check-all`` was not run.
- ``build/nse_top/routed.odb`` is still that of run ``top-10``, and its stamp now differs, so ``make top-route`` will
  route the new tree database from global routing on.
