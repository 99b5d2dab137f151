Partition placement with a core margin
======================================

A grid check on the run 04 layout found 23 cells whose VSS pin reached no strap, all in the bottom and top rows::

    [WARNING PSM-0039] Unconnected instance g_lane\[2\].u_bin_engine/_1830_/VSS at location (63.774um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core then ended on the die edge at the south and north, so half of each edge rail lay outside the die, and pdngen had dropped the M1 to M2 vias along those rails (``Removing 333 via(s) between M1 and M2 at (16.3620 um, 0.0010 um) for VSS``). The core now sits two rows inside the die on every side. The register files stay on the M4 track grid, so bank B stands 36 nm above the south core edge, and the fences start on the core edge and end on the first row boundary above the register files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - WNS / TNS at SS
     - +14.5 ps / 0
     - +11.8 ps / 0
   * - Worst hold slack, ideal clocks
     - +30.5 ps
     - +30.7 ps
   * - Cells off the supply grid
     - 23 on VSS
     - 0
   * - Die
     - 86.1 x 118.3 um
     - 86.1 x 119.3 um
   * - Placed cells, cell area
     - 33,558, 4,434 um2
     - 33,570, 4,436 um2
   * - Global route overflow
     - 0
     - 0

The worst path is the accumulate adder again, from ``u_lag_correlator/lag_accumulator[1][1]`` to ``lag_snapshot[1][34]``, 19 cells and 844 ps. The netlist is the one of run 04, so the 3 ps between the runs come from placement alone.

In ``img/partition-05-margins.png`` the bin engines of lanes 0 and 1 (orange, red) fill the west channel and those of lanes 2 and 3 (purple, pink) the east channel, next to the pin edges of their register files (yellow). The accumulators and snapshots (cyan, with their adders in blue) fill the band. The rest of the correlator (blue) and the error units (green) sit on the strip side, with the error units along the tap pins, and the drain logic (grey) runs down the middle.

pdngen still drops three M2 to M5 vias in each of 108 rows on the VDD strap at x = 50.8 um, inside the 2 um halo of the lane 2 register files. Every cell still reaches both nets through the other straps, but the local drop there has not been looked at.

Not checked: the clock tree, the macro clock branch, hold with a built tree, IR drop and everything after placement.
