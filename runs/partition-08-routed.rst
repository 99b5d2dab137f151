Partition routed to GDS with pins off the straps and an early register file branch
==================================================================================

This run takes the partition from synthesis to the routed database, the GDS and the timing views for the top. It fixes the two causes that stopped run 07 in detailed routing, gives the register files their early clock branch and repairs timing once more at global route.

In run 07, 45 of the 51 detailed-route violations were M5 signal pins at the north edge within spacing of the M5 supply straps. The strap width, spacing, pitch and offset now live in ``config.mk``, and both the grid script and the pin script read them. The pin script lists every free M5 track that keeps the wide-metal spacing (0.072 um) plus one more track from each strap pair, and spreads the pins over those tracks in their planned order::

    pins: 227 pins on 1417 free M5 tracks along the north edge, 16 strap pairs, 0.120 um clearance

The floorplan check now measures the gap from every signal pin to the M5 straps as they stand in the database. It reports a closest gap of 0.132 um, and its bad-input test, which moves ``drain_sum[2]`` to 0.048 um beside a strap, is caught.

The register files are clocked through their own bank clock gates (``u_gate_bank_a`` and ``u_gate_bank_b``), as in the RTL. Run 07 had hung their clock pins on a free-running tree buffer, which left the eight gates driving nothing and clocked idle banks in every cycle. The clock tree hook now takes the pins off before the tree is built, then gives each register file a ``BUFx12`` just outside the 2 um row halo beside its clock pins, moves the bank gate next to it and feeds the gate from the free-running tree buffer whose arrival, plus the measured delay of gate and buffer, lands closest to 40 ps ahead of the lane's flops. The choice is timed again up to five times and the best one is kept::

    cts finish: g_lane\[0\].u_bin_engine/u_bank_a/u_macro behind g_lane\[0\].u_bin_engine/u_gate_bank_a/u_icg, fed from clkbuf_regs_0_clk, 0.4 ps from the target
    cts finish: g_lane\[0\].u_bin_engine/u_bank_b/u_macro/wclk on macro_clock_0_b at 275.6 ps, 47.8 ps before lane 0 flops
    cts finish: g_lane\[1\].u_bin_engine/u_bank_a/u_macro/wclk on macro_clock_1_a at 290.9 ps, 33.2 ps before lane 1 flops

With estimated wires the register file clocks arrive 29 to 50 ps before their lane's flops. No hold buffer drives a register file input any more. Repair after the tree inserted 1,450 hold buffers at 941 endpoints, and repair at global route another 502, almost all on scan inputs (``SI``), where a chain passes between flops on different gated branches. 1,608 cells named ``hold*`` are left in the final database.

A soft placement blockage of 1 um beside each register file pin edge was tried first. It crowded the east channel to 90 to 100% in 4 um bins near bank B and bank A of lanes 2 and 3, and a five-pass global route of that placement overflowed 1,547 times between x = 50 and 80 um and y = 0 and 20 um. The blockage was removed, and only the 2 um row halo is left at the pin edges. The cluster of run 07 at the lane 0 register file edge came back in the same place (x = 11.7 to 13.3 um, y = 37 to 40 um, beside bank A's ``wdata_in`` pins and the M5 strap pair at x = 12.8 um), with 38 violations after the fifth iteration, and the router cleared it in the two iterations after that.

Global routing met no overflow after three extra iterations. Incremental repair is now switched on at global route, and it took setup at SS from -35.0 ps (48 endpoints) to +5.0 ps::

    M2              212574         87656           41.24%             0 /  0 /  0
    M3              287873        150641           52.33%             0 /  0 /  0
    M4              222625         36467           16.38%             0 /  0 /  0
    M5              211364         49502           23.42%             0 /  0 /  0

Detailed routing went from 11,073 violations to 1,572, 1,176, 122, 40, 38, 7 and 0. Antenna repair found no net or pin violation, and 33,100 filler and decap cells were placed.

The final database was timed in one session a corner and mode with ``make partition-timing PARTITION_TIMING_ODB=build/nse_partition/final.odb``, with parasitics extracted once a corner::

    report: setup and hold at SS, constraints/nse_partition.func.sdc
    worst slack max 6.23
    tns max 0.00
    worst slack min 14.65
    report: setup and hold at FF, constraints/nse_partition.func.sdc
    worst slack max 133.44
    worst slack min 2.24

A first sign-off pass on that database found 21 pins over the 320 ps slew limit at SS: two long ``lane_entry_d2`` nets from the bin engine drain multiplexers (``AO21x1``) up to the strip side, and the 34 ``SE`` pins behind the placement buffer ``place3084`` in lane 2. The new stage ``make partition-eco`` picks the LVT driver of each such net with extracted parasitics and swaps it for its SLVT twin in a second session on the routed database, because a session that has extracted parasitics has lost the router's patches. The footprints and pins match, so no wire changes. Three drivers were swapped, and one pin is left over its limit::

    eco: 3 drivers swapped to SLVT
    eco: 1 pins over their slew limit after the swaps: lane_bin_sum_d3[67]$_DFF_P_/D
    lane_bin_sum_d3[67]$_DFF_P_/D         320.00  336.13  -16.13 (VIOLATED)

That pin needs a buffer on its net. A repair with ``repair_design`` and detailed routing of the changed nets from a fresh session reported 692,631 violations in its first pass and was stopped, so the buffer is left to a later pass. The figures below are from the database before the swaps, whose slack the swaps leave unchanged at SS (+6.23 ps setup, +14.65 ps hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - WNS / TNS at SS, func
     - -11.8 ps / -11.8 ps (tree built, estimated)
     - +6.2 ps / 0 (routed, extracted)
   * - WNS at TT and FF, func
     - not timed, +136.0 ps
     - +98.1 ps, +133.4 ps
   * - Worst hold at SS, TT and FF, func
     - +4.5 ps, not timed, +9.7 ps
     - +14.7 ps, +14.1 ps, +2.2 ps
   * - Worst hold at SS and FF, shift
     - not timed
     - +30.5 ps, +9.4 ps
   * - Register file clock ahead of its lane's flops (tree built, estimated)
     - -37.5 to +20.3 ps
     - +28.9 to +50.1 ps
   * - Hold buffers inserted, left
     - 3,105, 1,802
     - 1,952, 1,608
   * - Clock insertion to the clk registers at SS, mean and range
     - 317 to 332 ps for the lane flops (estimated)
     - 270.1 ps, 218.1 to 333.7 ps (extracted)
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - 51, route stopped
     - 0
   * - Antenna violations
     - not run
     - 0
   * - Cells, cell area (no taps or fill)
     - 37,533, 4,791 um2 (tree built)
     - 36,404, 4,708 um2 (final)
   * - SLVT cells
     - not counted
     - 143 after the swaps

The insertion delay to the ``clk`` registers is 270 ps at SS on average, above the planned 250 ps. The tree builder puts the 32 clock gate pins on a separate tree with 8 leaf buffers and an average sink wire of 132 um, and then builds a tree of its own behind each gate. A gated flop therefore sees two trees in series with the gate between them, so the bin engine flops sit at 310 to 324 ps on average (estimated after the tree) and the free-running registers earlier.

The timing views were written by ``make partition-views``, each corner in a session of its own with only that corner's Liberty loaded, from ``constraints/nse_partition.views.sdc``, which has the two clocks and the crossing bound but no driving cell, uncertainty, derate or port delay. Delays are read at a 4 fF load.

.. list-table::
   :header-rows: 1

   * - View
     - clk tree path, min to max
     - clk to output
     - ring_clk tree path
     - ring_clk to output
   * - ``nse_partition_SS.lib``
     - 209.4 to 368.9 ps
     - 349.1 to 407.0 ps
     - 59.2 to 73.3 ps
     - 201.3 to 371.6 ps
   * - ``nse_partition_TT.lib``
     - 156.3 to 274.3 ps
     - 255.4 to 295.5 ps
     - 44.4 to 53.8 ps
     - 144.0 to 258.9 ps
   * - ``nse_partition_FF.lib``
     - 125.8 to 222.5 ps
     - 200.6 to 231.3 ps
     - 35.7 to 43.5 ps
     - 109.3 to 196.0 ps

The abstract ``nse_partition.lef`` has the 227 signal pins on M5 at the north edge and the M5 straps as the VDD and VSS pins. The pin positions differ from the trial abstract of run ``top-02``, because the pins now skip the straps.

On the final database the floorplan check passes, with local densities of 66% in the west channel, 48% in the band, 65% in the east channel and 67% on the strip side, against a limit of 80%. Cells, taps and register files fill 66% of the core. The flow's own IR report at SS gives a worst drop of 1.79% on VDD and 2.20% on VSS. Sign-off, at TT and its own workload, measures 0.62% on VSS.

.. list-table::
   :header-rows: 1

   * - Stage, 8 threads
     - Time
   * - Floorplan
     - about 30 s
   * - Placement
     - 378 s
   * - Clock tree, stitch, branch and repair
     - 340 s
   * - Global route with repair (pin access 192 s, hold repair 232 s)
     - 9 min 26 s
   * - Detailed route
     - 53 min 6 s
   * - SLVT swaps
     - 131 s
   * - Finish and GDS
     - 174 s

The picture ``img/partition-08-routed.png``, made by ``make partition-picture``, shows the routed wires of the final GDS (M2 grey, M3 blue, M4 green, M5 red).

The full sign-off was run on the swapped database with ``make partition-signoff`` (``signoff run signoff/nse_partition.toml -j 8``, both modes at SS, TT and FF, 26 minutes). Two fixes to the sign-off inputs came before it. The lockup latches ``scan_lockup_0`` and ``scan_lockup_1`` are listed as allowed latches, and the qualified crossing names the hold register by its netlist name ``u_status_crossing.held_data``. In the constraints ``scan_out`` is timed against ``ring_clk``, because each chain ends on ``ring_clk`` flops, and the setup cut from ``scan_in`` is gone, because no setup path starts there with ``scan_en`` held low::

    FAIL  electrical   11 of 13 items passed, 243 s
            fail slew/func/SS: 1 pins over; worst lane_bin_sum_d3[67]$_DFF_P_/D 0.3361 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst lane_bin_sum_d3[67]$_DFF_P_/D 0.3361 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1216 s
            fail drop/VSS: 0.62257 % (at most 0.6), 4.36 mV at g_lane[2].u_bin_engine/u_bank_a/u_macro (56.996, 42.528)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nse_partition (not signed off): 25 passed; failed: ir, electrical, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - Setup slack, func at SS, TT and FF
     - +6.2 ps, +98.1 ps, +133.4 ps
   * - Hold slack, both modes at SS, TT and FF
     - +14.6 ps, +14.1 ps, +2.2 ps
   * - Clock latency, skew, clock pin slew, port skew
     - 285.7 ps, 113.5 ps, 27.9 ps, 34.7 ps
   * - Power at TT, of which the register files
     - 59.2 mW, 41.0 mW
   * - IR drop on VSS
     - 0.62% (4.36 mV)
   * - Utilization
     - 66.1%

Every other check passed, among them equivalence, crossings, DRC, LVS, routing, gate simulation and mutants. The ``record`` check has no row for the partition in ``runs/signoff.csv`` yet.

Not checked in this run: a flush of the scan chains, and routed timing from ``make partition-timing`` after the swaps, whose figures come from sign-off instead.
