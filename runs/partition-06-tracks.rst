Partition placement with pins from the track grid
=================================================

The pin script had the M5 track offset typed in. It now takes the first track of the M5 grid from the database and rounds up to the next track, so every pin moved one track (48 nm) east of its run 05 place. There are 227 pins, 0.336 um apart, since ``LAGS`` = 2 leaves 120 bits of ``sym_data``. The netlist is that of runs 04 and 05, and this run is the state that the flow files now produce.

::

    worst slack max 13.48
    tns max 0.00
    worst slack min 30.72
    report: 33599 placed cells, 4438.1 um2, 2 SLVT (0.0%)
    report: VDD reaches every cell
    report: VSS reaches every cell
    check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - WNS / TNS at SS
     - +11.8 ps / 0
     - +13.5 ps / 0
   * - Worst hold slack, ideal clocks
     - +30.7 ps
     - +30.7 ps
   * - Placed cells, cell area
     - 33,570, 4,436 um2
     - 33,599, 4,438 um2
   * - Global route overflow
     - 0
     - 0
   * - Density in the channels, band, strip side
     - 58%, 45%, 57%, 64%
     - 58%, 45%, 57%, 64%

The worst path runs from ``u_lag_correlator/lag_accumulator[1][1]`` through the accumulate adder to ``lag_snapshot[1][37]``, 19 cells and 837 ps. The register file read path into ``g_lane[3].u_bin_engine/entry_b2[45]`` has +119.5 ps. The picture is ``img/partition-06-tracks.png``.

Stage times on 4 cores were 97 s for synthesis (in run 04, with the same netlist), 29 s for the floorplan and 246 s for placement.

Not checked: the clock tree, the macro clock branch, hold with a built tree, IR drop and everything after placement.
