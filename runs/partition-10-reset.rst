Partition reset register and grid feed points
=============================================

This run registers the core reset at the partition port, derives the partition grid from its current and gives the sign-off analysis the points where the top really feeds it. It did not rebuild the partition past the floorplan, so the clock tree, the slew pin and the new grid are not built here.

Reset register
--------------

Flat timing found ``rst`` reaching the lag correlator's clock gate enable with no register on the partition side, at +37.8 ps the worst boundary path of the flat run, while the specification registers every partition port on both sides. The port ``rst`` now drives one flop, ``core_rst``, and every reset and clock gate enable in the partition reads that flop. So that the top and the partitions still leave reset on the same clock edge, the reset control drives the partitions from its first pipeline stage (``partition_rst``) and keeps its second stage for the top's own logic. Reset length and release are unchanged at the chip's pins, and the bench passes as before. The specification (Reset) and the interface specification (partition ports) say so.

In the synthesized netlist the port has one load::

    .D(rst),

The function checks at the partition level (``signoff run signoff/nse_partition.toml -j 2 --only lock,design,bench,mutants``) pass::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 1117 s

The mutants caught 26 of 30 (86.7%, at least 85) and the control mutants 14 of 20 (70%, at least 70), among them ``core_rst`` stuck at 0. The four-state reset check (``scripts/check_reset_x.sh``) passes, and ``make bench-negative`` fails each of its four broken copies as it must, ``accumulate_reset`` included.

Synthesis of the new RTL gives 4,188.2 um2 of cells against 4,243.2 before, and the outline script would have cut the depth to 116.910 um. The depth is now held at the built 118.260 um (``PARTITION_DEPTH``), so the die stays 86.076 x 119.340 um and the top's floorplan is unchanged. The floorplan was built once with it, at 51.2% starting utilization.

Grid feed points
----------------

The grid is derived in the specification (Partition power grid). The top joins the partition only where its M6 straps cross the partition's M5 straps of the same net, so ``flow/nse_partition/power_sources.py`` lists those crossings from the strap settings and writes them as ``[power] sources`` into the sign-off configuration, 16 straps by 28 straps, 448 points a net::

    power sources: VDD 16 M5 straps x 28 M6 straps = 448 points
    power sources: VSS 16 M5 straps x 28 M6 straps = 448 points

The derivation puts the cell rows at 0.8 mV on average and 2.4 mV at three times the average density, and the register files at 4 to 9 mV with the one or two straps of each net that cross them at the 5.4 um pitch. Four straps of each net over every register file (strap pairs at 2.16 um in the macro grid) bring them to about 2.0 mV against the 4.2 mV of the budget. That grid is not built yet.

The database of run ``partition-08`` (grid unchanged) was analysed with these sources (``signoff run signoff/nse_partition.toml -j 1 --only power,ir``, 59.2 mW at TT). Fed only at the crossings, both rails now miss, and the register files are the worst pins, as the derivation expects. The worst cell pin is at 3.20 mV on VDD (``clkbuf_leaf_6_clk``) and 3.51 mV on VSS (``macro_clock_buffer_2_a``), within the 4.2 mV::

    fail drop/VDD: 0.849 % (at most 0.6), 5.94 mV at g_lane[2].u_bin_engine/u_bank_a/u_macro (56.996, 42.528)
    fail drop/VSS: 0.87971 % (at most 0.6), 6.16 mV at g_lane[2].u_bin_engine/u_bank_a/u_macro (56.996, 42.528)
    note: static, with ideal supplies: VDD at the 448 points of power.sources; VSS at the 448 points of power.sources

The maps ``img/partition-10-ir-VDD.png`` and ``img/partition-10-ir-VSS.png``, drawn by ``flow/nse_partition/voltage_map.py`` from the analysis' pin voltages, shade each pin from blue (no drop) through green and yellow to red at 4.2 mV, and black above it. Only the register file pins, one dot each in the west and east columns, are black.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Boundary paths from ``rst`` without a partition register
     - lag correlator clock gate enable, +37.8 ps in flat timing
     - none (``rst`` drives one flop)
   * - Bench, mutants (partition level)
     - 16 of 16, pass
     - 16 of 16, 26 of 30 and 14 of 20 caught
   * - Synthesized cell area
     - 4,243.2 um2
     - 4,188.2 um2
   * - Die
     - 86.076 x 119.340 um
     - 86.076 x 119.340 um (depth held)
   * - VDD drop (sign-off, TT)
     - within 0.6%, fed over the whole M5 straps
     - 0.849% (5.94 mV), fed at the M6 crossings
   * - VSS drop (sign-off, TT)
     - 0.623% (4.36 mV), fed over the whole M5 straps
     - 0.880% (6.16 mV), fed at the M6 crossings

Not done or not checked in this run: placement, the clock tree (insertion 306 ps, 113.5 ps skew and 1,608 hold buffers stand as in run ``partition-08``), the slew pin (336 ps), the register file straps, routing, views and the full sign-off. The build folder holds the new synthesis and floorplan, and placement and every later stage will run again from them. The top must be synthesized again, because its reset control and partition connections changed.
