Partition placement with the corrected constraints
==================================================

The early sign-off run on the run 03 layout failed ``exceptions``::

    fail paths: 2 of 8 exceptions match no path in any mode: set_max_delay at constraints/nse_partition.common.sdc:47,
    set_false_path at constraints/nse_partition.common.sdc:51

Both were the ``ring_clk`` to ``clk`` half of the crossing bounds. The partition has one crossing, the status hold register from ``clk`` to ``ring_clk``, so the bounds now name only that direction. The same run also showed that the common SDC is read at the floorplan and not in synthesis, so it now belongs to the floorplan stamp.

The RTL moved to ``LAGS`` = 2 between the two runs, which removes a quarter of the lag multipliers. The synthesized cell area fell from 5,188 to 4,243 um2, and at 52% starting utilization the outline is now 85.0 by 118.3 um. The channels and the band keep their size, because they follow the register files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - WNS / TNS at SS
     - +12.3 ps / 0
     - +14.5 ps / 0
   * - Worst hold slack, ideal clocks
     - +30.6 ps
     - +30.5 ps
   * - Placed cells, cell area
     - 41,334, 5,414 um2
     - 33,558, 4,434 um2
   * - SLVT cells
     - 51
     - 1
   * - Outline
     - 86.1 x 139.6 um
     - 86.1 x 118.3 um
   * - Global route overflow
     - 0
     - 0
   * - Density in the channels, band, strip side
     - 59%, 60%, 58%, 60%
     - 58%, 45%, 58%, 64%
   * - Early sign-off
     - FAIL (sdc, exceptions)
     - FAIL (sdc)

The worst path is still the accumulate adder, from ``u_lag_correlator/lag_accumulator[1][1]`` to ``lag_snapshot[1][24]``, 20 cells and 836 ps. The P3 products into ``lag_sum`` follow at +24.5 ps, and the register file read path into ``entry_b2`` has +126 ps.

Stage times on 4 cores were 97 s for synthesis, 42 s for the floorplan and 233 s for placement (global placement 114 s, resize and repair 52 s, detailed placement with its repair 54 s).

The remaining ``sdc`` failures are not in the SDC. The configuration has no ``[[timing.port]]`` entry, so no input or output budget, driver or load can be judged in either mode. A scratch copy of the configuration with three entries (every port at [0.02, 0.49] ns in and [0, 0.49] ns out in ``func``, ``ring_*`` at 2.7 ns, every port at 4.0 ns in ``shift``, all with ``BUFx4_ASAP7_75t_L`` and 4 fF) gave SIGNOFF PARTIAL on the same layout.

Not checked: the clock tree, the macro clock branch, hold with a built tree, and everything after placement.
