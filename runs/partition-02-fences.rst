Partition placement with channel and band fences
================================================

The overflow of the first run came from bin engine cells outside the channel that their register files face. This run adds ``flow/nse_partition/regions.tcl`` before global placement. It fences the bin engines of lanes 0 and 1 into the west channel and those of lanes 2 and 3 into the east channel, and it fences the lag accumulators and snapshots, with the adders in front of them, into the band. Every fence spans the register file rows, so the band only talks to the strip side on M3 and M5. The RTL had changed between the two runs and was synthesized again (41,334 placed cells against 41,129).

The floorplan check also found supply pins on M1 and M2 wherever the rails met the west and east die edges (642 pin shapes on VDD). The core now ends ten sites short of those edges, so the M5 straps are the only supply pins.

Repair buffers join no group, and the first try stopped in detailed placement::

    [INFO DPL-0035]  wire4477
    [ERROR DPL-0036] Detailed placement failed.

``wire4477`` had been put over the lane 1 register file, where the nearest row outside every fence is 28 um away, beyond the legalizer's 100 rows. The repair hook now hands each new cell that lies in a fence, or over a register file, to the nearest fence.

Global routing then had no overflow, but detailed placement lost 31 ps on the accumulator paths that repair had fixed::

    repair: after
    worst slack max 15.10
    detailed place report_worst_slack
    worst slack max -16.23

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - WNS / TNS at SS
     - +15.6 ps / 0
     - -16.2 ps / -79.5 ps
   * - Global route overflow
     - 3,435
     - 0
   * - Placed cells
     - 41,129
     - 41,334
   * - Density in the channels, band, strip side
     - 55%, 59%, 57%, 60%
     - 59%, 60%, 58%, 60%

Not checked: the clock tree and everything after placement.
