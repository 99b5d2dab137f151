Top floorplan trial
===================

The top floorplan scripts were run through ORFS floorplan and placement (``make top-place``) against a trial abstract of the partition. The abstract was written by ``make top-trial-abstract`` from the partition's ``build/nse_partition/placed.odb`` at ``LAGS = 2`` (86.076 x 119.340 um, every occupied layer up to M5 blocked). It is not a sign-off view, and the partition had no Liberty, so the partition ports were untimed and no slack from this run means anything.

The netlist was the LAGS 2 synthesis, with 27,190 cells (6,116 flops, 1,986 buffers, 3,775 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_drain_combiner``
     - 10,230
     - 1,883
   * - ``u_fit_engine`` (with divider 2,232 and multiplier 1,500)
     - 8,943
     - 1,287
   * - ``u_softbit_west``, ``_middle``, ``_east``
     - 3,084
     - 1,539
   * - ``u_top_regs``
     - 2,902
     - 571
   * - ``u_tap_x0`` to ``u_tap_y3``
     - 1,472
     - 728
   * - ``u_window_ctrl``
     - 506
     - 92
   * - ``u_reset_ctrl``
     - 53
     - 16

The early sign-off of this netlist, with the shift-mode port entry now in ``signoff/nse_top.toml``, gives SIGNOFF PARTIAL (lock, sdc, constrained and exceptions pass).

Result
------

::

    floorplan: partition 86.076 x 119.340 um, top cell area 3775.1 um2
    floorplan: die 427.734 x 267.300 um, aspect 1.600
    floorplan: strip rows 22.30 um high, 22.29 um needed at 40%
    floorplan: channels 12.00 um, end bays 21.56 um wide
    partitions: every signal pin faces the strip
    pins: 720 tap bits load the tap register of their column
    [INFO GPL-1001] Global placement finished at iteration 3026
    [INFO FLW-0012] Placement violations .

``place_macro`` put the partitions on track, which left 11.99 um between neighbours. Global placement ended at an overflow of 0.0997, and detailed placement was legal. The pin shapes were the same after placement as after the floorplan, and no region member lay outside its box. The power grid gave 3,584 VDD and 3,528 VSS cuts from the partitions' M5 straps to the top's M6 straps.

Cause and fix
-------------

The first tap register regions covered the whole strip. The legalizer keeps every other cell out of a region, so the combiner and fit logic had nowhere to go, and detailed placement failed on 656 cells (DPL-0034). Each tap region is now a band along its partition edge, as deep as its cells need. The bands first started at the partition edge, inside the row halo, and one cell found no row (DPL-0017). The strip is now taken from the rows.

``improve_placement`` then moved 51 region members out of their boxes (DPL-0008), so it is switched off (``ENABLE_DPO = 0``).

With the channel and end bay rows open, a third of the top logic was placed in the 12 um channels and the bays. Placement blockages over them broke the region accounting of the global placer, which counted 37,536 um2 of blocked area into each 383 um2 region and diverged (GPL-0304). Deleting those rows crashed the placement check::

    Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 579) >= this->size() (which is 75)

The channels are now cleared by a row halo of 7 um beside every partition, and the bays keep their rows. With the logic held in the thin strip, global placement diverged at a density of 0.55 (GPL-0305, GPL-0307). The start utilization is now 0.40, the density 0.65 and the step coefficient 1.02.

A trial with an abstract at ``LAGS = 3`` against the LAGS 2 netlist linked every ``sym_data`` bus open (STA-0200), the floorplan step removed the 1,440 tap register cells as dead logic, and the tap pin check still passed because it found no load to compare. The partition script now fails on any open partition pin, and the pin script fails on any tap bit that loads no tap register.

The first ``top-trial-abstract`` named the partition's ``placed.odb`` as a prerequisite, so make rebuilt the partition's synthesis and placement in the partition's build folder. The target now only checks that the file exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channels open (``LAGS = 3``)
     - Final (``LAGS = 2``)
   * - Die
     - 485.568 x 303.480 um
     - 427.734 x 267.300 um
   * - Strip rows
     - 17.98 um
     - 22.30 um
   * - Cells in the strip
     - 16,277
     - 26,037
   * - Cells in the channels
     - 8,580
     - 0
   * - Cells in the end bays
     - 7,544
     - 3,290
   * - Global placement overflow
     - 0.157
     - 0.0997
   * - Detailed placement
     - legal
     - legal

The 3,290 cells in the end bays are the west and east soft-bit stages, which sit at the ends of the strip, and the soft-bit port buffers. The soft-bit pins span 65.5 um of each side edge, more than the strip, so 642 port buffers lie above or below the strip, together with 57 cells of ``u_reset_ctrl``.

Not checked
-----------

Nothing was routed, and no timing, IR drop or DRC was run. The M6 to M7 cut pitch of 0.34 x 0.08 um and the M7 pin access were not checked against the rules. The tap and south pins on M7 cross the partitions, which was not checked for congestion. The bay rows above and below the strip are still open to cells.
