Partition placement with repair after legalization
==================================================

Run 02 met timing after repair and lost it in detailed placement, because the legalizer moved the accumulator cells within the band fence. The worst path runs from ``lag_sum`` through the 38-bit accumulate adder to ``lag_accumulator`` and ``lag_snapshot``, about 20 cells deep, and any move on it shows in the slack. ``repair.tcl`` now runs as both the resize and the detailed placement hook. It repairs setup with a 15 ps margin, hands new cells to their fences and legalizes them itself, so the last step of the stage is a repair followed by a legalization.

::

    repair: before
    worst slack max -16.23
    repair: after
    worst slack max 15.64
    worst slack max 12.29

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS / TNS at SS
     - -16.2 ps / -79.5 ps
     - +12.3 ps / 0
   * - Worst hold slack, ideal clocks
     - +30.6 ps
     - +30.6 ps
   * - Global route overflow
     - 0
     - 0
   * - Wire length, trial global route
     - 283,279 um
     - 286,894 um
   * - SLVT cells
     - 44
     - 51

The picture (``img/partition-03-legalize.png``) has the bin engines in the channels facing their pins, the accumulators in the band and the error units along the north edge next to the tap pins.

Not checked: the clock tree, the macro clock branch, hold with a built tree and everything after placement.
