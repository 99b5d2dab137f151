Partition placement, first run
==============================

The first complete RTL of ``nse_partition`` was taken through ``make partition-place`` at SS with the flow SDC, scan flops swapped in after the floorplan and no placement regions. The eight register files sit at the south edge in the planned columns and every pin is on the north edge.

Synthesis gave 41,865 cells and 5,188 um2 of standard cells besides the register files. At 52% starting utilization that sets the outline at 85.0 by 139.6 um, so the partition is 40% deeper than the 100 um first estimate. The cell count is also well above the 25,000 of the size estimate, and the multipliers of the lag correlator and error units hold most of it.

Timing closed with margin, but global routing overflowed at the register files::

    worst slack max 15.55
    tns max 0.00
    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     254680    101055  39.68%     3 /  0 / 2490
    M4     265338    27763   10.46%     2 /  0 / 720
    Total  1114454   354561  31.81%     6 /  0 / 3435

The layout picture (``img/partition-01-baseline.png``) shows the cause. The placer spread the bin engines of lanes 1 and 2 into the band, on the side of their register files that has no pins. The register files block M1 to M4 over their full 56 um of height and the partition has nothing above M5, so those cells reach their pins only around the top of the macros, and the overflow sits on the macro edges (for example ``lane_entry_d2[82]`` and ``g_lane[1].u_bin_engine/write_data[12]`` at x = 31.4 um). The accumulators went to the strip side instead of the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS at SS
     - +15.6 ps / 0
   * - Worst path
     - ``u_lag_correlator/product_low[1][85]`` to ``lag_sum[1][58]``, 19 cells, 835 ps
   * - Placed cells, cell area
     - 41,129, 5,388 um2
   * - SLVT
     - 2 cells
   * - Global route overflow
     - 3,435

Not checked: the clock tree, hold with a built tree and everything after placement. The overflow figure comes from a trial global route on the placed database and has no clock tree in it.
