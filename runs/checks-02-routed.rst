Own checks on the routed top
============================

This run is ``make check-all CHECKS_THREADS=3 FLAT_JOBS=2`` on the final databases of runs ``partition-08`` and ``top-05`` (checks as in eea60ea, flow files as in 6cfb850). It replaces the estimates of run ``checks-01``, which had only the top's clock tree database, with figures from the routed and extracted top. ``make check-all-bad CHECKS_THREADS=4`` then ran the negative cases on the same databases, and each check caught its planted fault::

    caught: broken_link: MISS scan_partition_chain0  no alignment (0 matches), walk gives 1544 flops, not inverted
    caught: missing_spef: MISS flat_setup_func_ss  no result: the check did not measure it
    caught: dropped_instance: MISS flat_top_parasitics_func_ss  36971 drivers without parasitics (u_part_x3 36735, u_part_x2 9, u_part_y3 9), 219 partly annotated, 3118 on no net, partition SPEF read for 7 of 8 copies
    caught: wide_channel: MISS targets_top_channels  6 channels from 8.99 to 14.99 um, plan at most 12 um

.. list-table::
   :header-rows: 1

   * - Check
     - Pass
     - Miss
     - Time
   * - ``check-scan``
     - 22
     - 0
     - about 10 min
   * - ``check-flat-timing``
     - 20
     - 8
     - 4 partition sessions of about 1 min, 4 top sessions of 5 to 8 min, two at a time
   * - ``check-targets``
     - 7
     - 9
     - about 8 min

Scan. Both partition chains and all sixteen top chains flush on the netlists written from the final databases (1,925 to 1,927 flops a top chain, partition chains included).

Flat timing. The top's netlist and SPEF are linked with the partition's netlist, and the partition's SPEF is read once for each of the eight copies.

::

    flat_timing: PASS flat_setup_func_ss  worst setup slack 6.2 ps over the flat design
    flat_timing: MISS flat_hold_func_ss  worst hold slack -1.0 ps over the flat design
    flat_timing: PASS flat_boundary_hold_func_ss  worst 44.2 ps from u_tap_y3/sym_data[1]$_DFF_P_/QN to u_part_y3/symbol_p0[41]$_DFF_P_/D
    flat_timing: PASS flat_partition_hold_func_ss  worst hold inside a partition 21.4 ps (u_part_y1), 14.6 ps alone, -6.8 ps worse flat
    flat_timing: MISS flat_hold_shift_ss  worst hold slack -17.4 ps over the flat design
    flat_timing: MISS flat_top_parasitics_func_ss  17 drivers without parasitics, 0 partly annotated, 3118 on no net, partition SPEF read for 8 of 8 copies

.. list-table::
   :header-rows: 1

   * - Figure
     - ``checks-01`` (top tree, estimated wires)
     - ``checks-02`` (routed top)
   * - Setup, func, SS
     - -7.3 ps
     - +6.2 ps
   * - Hold, func, SS and FF
     - -29.4 ps, -32.6 ps
     - -1.0 ps, -0.4 ps
   * - Hold, shift, SS and FF
     - not run
     - -17.4 ps, -14.7 ps
   * - Hold across the partition pins, func, SS and FF
     - -13.9 ps, -18.5 ps
     - +44.2 ps, +3.8 ps
   * - Top drivers without parasitics
     - 1,721
     - 17
   * - Port skew, SS and FF
     - 101.5 ps, 64.8 ps
     - 33.2 ps, 31.0 ps
   * - Top IR drop, VDD and VSS (vectorless, TT)
     - 4.39%, 4.19%
     - 5.22%, 2.53%

The hold misses are the tap input paths that the sign-off run also shows (run ``top-06``), and one scan path at FF. The flat figures at the tap inputs are a few ps better than sign-off's, because sign-off times the top around the partition views. A partition copy's worst internal hold is up to 6.8 ps worse flat than alone at SS and still met. The 17 drivers without parasitics are buffers whose output nets have no load and therefore no wire: 16 placement repeaters (``place9488`` to ``place9495`` and ``place9691`` to ``place9698``) and one ``ring_clk`` delay buffer ahead of the partition trunk. No path runs through them, but they serve no function, and the flow must remove them.

Targets. Utilization, SLVT share (0.4% over all nine levels' cells), aspect (1.600), channels (11.99 um) and the bus latency (3 cycles, 513 of 513 bits) pass. Port skew now misses by 3.2 ps at SS and 1.0 ps at FF instead of 71.5 ps. The top's own IR figure agrees with sign-off on the place of the worst VDD drop, the strip's top rail at y = 162.27 um. Every miss stands in ``signoff/pending``.
