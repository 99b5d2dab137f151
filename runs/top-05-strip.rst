Top strip sized for its wires
=============================

Run ``top-03`` ended global routing with 3,223 overflow, nearly all horizontal and four fifths of it on M6, in the strip between x = 240 and 300 um, east of the middle soft-bit stage. A count of the nets that cross a vertical cut there, taken from their pins on the clock tree database, shows why:

.. list-table::
   :header-rows: 1

   * - Cut at x
     - Nets crossing
     - From the middle stage
     - Drain combiner
     - Fit engine
   * - 150 um
     - 1,024
     - 0
     - 84
     - 41
   * - 270 um
     - 1,333
     - 477
     - 358
     - 116

The strip rows were 27.4 um tall (29.4 um between the partitions), which holds about 754 M2, 612 M4 and 459 M6 tracks before derating and the M6 straps. Above the partitions only M6 runs horizontally. The bus, the drain buses and the combiner's own wires needed about as many tracks as the strip had, with nothing left for the local wiring of the combiner and fit engine, which the placer had packed east of the middle stage.

Two ways out were tried at once from the database of run ``top-04``:

* Global routing with M6 derated in the strip by 70% and by 90% (``set_global_routing_region_adjustment``), so that long nets would move to M6 over the partitions. Neither ended ten rounds within 50 minutes, and both were stopped.
* A taller strip. The start utilization of the strip went from 32% to 21%, so the floorplan script makes the rows 39.85 um tall and the die 455.814 x 284.850 um (aspect 1.600, channels unchanged). At 1.02 the placer diverged again (GPL-0307), also with a placement density of 0.5, so its step is now 1.01. Global routing of the placed database then ended with no overflow in 37 s.

The taller strip went on to the clock tree and routing with ``make top-route TOP_CORES=8`` (flow files as in 16a01aa). Global routing now runs the stock thirty rounds without ``-allow_congestion``, and the stock repair at global route runs again.

::

    floorplan: die 455.814 x 284.850 um, aspect 1.600
    floorplan: strip rows 39.85 um high, 39.82 um needed at 21%
    [INFO GRT-0096] Final congestion report:
    M6             1559132        236706           15.18%             0 /  0 /  0
    Total          9941285       1058656           10.65%             0 /  0 /  0
    Took 113 seconds: global_route ... -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-03``
     - Run ``top-05``
   * - Die
     - 435.942 x 272.430 um
     - 455.814 x 284.850 um
   * - Strip rows
     - 27.43 um
     - 39.85 um
   * - Global route overflow after the tree
     - 3,223 (two rounds, stopped)
     - 0 (113 s)
   * - Setup and hold after the tree (estimated)
     - +3.6 ps, +9.5 ps
     - -3.0 ps, +9.6 ps
   * - Hold buffers after the tree
     - 4,084
     - 4,355
   * - Setup at global route, before repair
     - not reached
     - -35.3 ps, 8 endpoints
   * - Setup and hold at global route, after repair
     - not reached
     - -21.2 ps (5 endpoints), +10.0 ps
   * - Hold buffers added at global route
     - not reached
     - 1,493

Detailed routing
----------------

Detailed routing ran on eight threads and ended clean after five rounds. The first round left about as many violations as the partition's did (run ``partition-07``), mostly end-of-line keep-outs and shorts on M2 among the strip's cells:

::

    [INFO DRT-0199]   Number of violations = 13314.
    [INFO DRT-0199]   Number of violations = 1397.
    [INFO DRT-0199]   Number of violations = 824.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:26:12, elapsed time = 01:18:11, memory = 13277.91 (MB), peak = 16093.67 (MB)

.. list-table::
   :header-rows: 1

   * - Stage, threads
     - Time
   * - Floorplan and placement, 3
     - about 25 min (7,000 placer iterations at the step of 1.01)
   * - Clock tree, stitch and repair, 8
     - 587 s
   * - Pin access and global route, 8
     - 199 s and 113 s
   * - Repair at global route (design, then hold at SS and FF), 8
     - 220 s and 1,745 s
   * - Detailed route, 8
     - 78 min

Hold repair at global route is the slow step. It found 1,015 endpoints under the 10 ps margin, almost all ``u_drain_combiner/return_*`` registers behind the partitions' ``drain_sum`` ports, and spent 1,000 of its 1,110 rounds on the last 14 ps.

Setup ECO and final database
----------------------------

The routed top missed setup at SS by 17.6 ps on five registers of the fit engine's divider. The worst path runs from ``u_fit_engine/divide_index[1]`` through a chain of eleven OR gates, all SLVT already, to ``u_divider/numerator[84]``, and its launching register is clocked 86 ps after the capturing one. ``make top-eco`` (new) extracts the routed top, swaps the LVT cells of every path under a 2 ps margin for their SLVT twins, which share footprint and pins, times hold at FF with the swaps in a second session and applies them to the routed database in a third. Here it swapped the five registers:

::

    eco: SS, 0 swaps of an earlier session applied
    worst slack max -17.57
    worst slack min -3.95
    eco: round 0, 5 cells swapped to SLVT
    eco: SS after the swaps
    worst slack max 6.28
    tns max 0.00
    eco: FF after the swaps
    worst slack min -4.51

Hold is the same before and after the swaps. The worst hold paths run from ``tap_data`` ports to tap registers that are clocked about 90 ps after the mean arrival of the top's registers, to which the port constraints are referred, and they are open in sign-off (run ``top-06``). ``make top-final`` then wrote ``final.odb``, ``final.v`` and ``final.gds`` with the partition's GDS merged in 414 s. The top has 37,832 cells besides filler, taps and decaps (5,335 um2), of which 5,771 are hold buffers.

The stamps of the floorplan, placement and tree stages were written again by hand after this run, because the settings file gained the two comments above the changed lines after those stages had run. The values are the ones in 16a01aa.

Not checked
-----------

The region adjustments on M6 were stopped before they ended, so it is not known whether they would have routed the 27 um strip. Each stage's timing above is the flow's own estimate with the view of one partition; the extracted figures are those of run ``top-06``.
