Run top-17-feed: the chip's M8 rows moved to run along the strip's centre line (IR trial, taken back)
====================================================================================================

A trial on the final top of run ``top-16`` (rebuilt byte for byte by run ``top-17``'s ``make``, see
``runs/top-17-hold.rst``), with the uncommitted change below; the change was taken back after these runs.

Why
---

The own IR check of run ``checks-05`` (vectorless, each partition's current spread over 31 x 28 tiles) put the top's worst
drop on VDD in the strip, 10.5 mV (1.502%) at (271.1, 139.1) um. Read from its voltage file, the drop in the strip grows
from 4 to 5 mV at the strip's edges, where two of the assumed M8 rows (y = 122.5 and 157.5 um) run, to 10.5 mV at its
centre line, 15 to 17 um from either row; over the partitions it stays at 2.6 mV or less. Along x the strip's drop is
highest between x = 220 and 300 um (8.6 to 10.5 mV), where the top's logic is densest::

    y (um), near x = 271 um:  122: 4.2  126: 6.4  130: 6.8  134: 8.8  137: 10.4  139: 10.5  142: 8.2  146: 7.3  150: 6.1  152: 5.4
    strip, worst drop in 20 um bins of x (mV):  120: 5.5  160: 7.5  220: 8.6  260: 10.5  280: 9.8  320: 5.7  360: 2.0

Change tried
------------

``power_sources.tcl`` placed the rows at the same 35 um pitch with one along the strip's centre line (y = 137.565 um):
seven rows from 32.565 to 242.565 um, 567 feed points a net against 648.

Result
------

Sign-off (``signoff run ... --only power,ir -j 2``, both revisions, ``build/signoff/top17-ir`` and ``top-sat17-ir``)::

    fail drop/VDD: 2.1101 % (at most 1.4), 14.8 mV at u_part_y1 (170.796, 213.3)     (1.78% with the old rows)
    fail drop/VSS: 2.1139 % (at most 1.4), 14.8 mV at u_part_y1 (170.604, 213.3)     (1.79%)
    saturating revision: 2.1157 % on VSS at the same place

Own check (``make check-targets CHECKS_THREADS=3``, run ``checks-06``)::

    targets_ir_top_VDD  1.542% (10.79 mV), worst on M1 at (216.0, 2.4) um     (1.502% at (271.1, 139.1) um before)
    targets_ir_top_VSS  1.482% (10.38 mV), worst on M1 at (216.0, 2.7) um     (1.368% before)

The strip is no longer the worst place in the own check, but the die's south edge, now 30 um from the nearest row, is
worse than the strip was; sign-off, which draws each partition's whole current on the row through its centre
(y = 213.3 um, now 5.7 um from a row), reads 0.33 points worse although that row is closer to a feed. So the sign-off
figure is not set by the distance along M7 from the feed to that row, and fewer feed points cost more than the nearer
row gained. The rows went back to their old places (first row 17.5 um above the south edge); the next attempt is the
grid itself in the strip (M5 and M7 straps there), from the floorplan.
