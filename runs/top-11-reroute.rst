Run top-11: routed repair of the top with a full route after it (trial)
=======================================================================

A trial of the top's routed repair stage (``flow/nse_top/eco_repair.tcl`` as committed in a20d523) run by hand at
6 threads on the routed database and extracted parasitics of run ``top-10`` (partition views of run
``partition-11``), outside make, into a scratch folder. The stage repaired as in run ``top-10``, then took out every
signal wire, global routed the whole top and detailed routed it from the new guides, instead of routing only the
changed nets and their neighbours over the old wires.

Figures
-------

``eco:`` lines of the stage's log (flow constraints, scan enable and test mode free; SS, TT and FF, each with its own
Liberty and partition view)::

    eco: routed, 4859 slew and 1 capacitance violations
    eco: routed, slow, setup -101.0 ps (1 endpoints under 0), hold -13.7 ps (24 endpoints under 0)
    eco: routed, fast, setup 207.6 ps (0 endpoints under 0), hold -19.1 ps (149 endpoints under 0)
    eco: repaired, before placement, slow, setup 33.1 ps (0 endpoints under 0), hold 12.7 ps (0 endpoints under 0)
    eco: repaired, before placement, fast, setup 215.1 ps (0 endpoints under 0), hold 8.0 ps (0 endpoints under 0)
    eco: 1480 cells added, 108 resized, 0 moved, 0 removed
    eco: wires of 35194 nets taken out
    eco: every cell drives a load
    eco: routed again, 1066 slew and 47 capacitance violations
    eco: routed again, slow, setup -254.7 ps (249 endpoints under 0), hold -8.3 ps (21 endpoints under 0)
    eco: routed again, typical, setup -77.9 ps (18 endpoints under 0), hold -11.7 ps (32 endpoints under 0)
    eco: routed again, fast, setup 19.9 ps (0 endpoints under 0), hold -17.9 ps (96 endpoints under 0)

Global route: no overflow, 16 min 51 s. Detailed route: 12,169 / 1,762 / 1,228 / 102 / 41 / 9 / 5 / 0 violations,
about 2 h 20 min beside the partition's run ``partition-15`` on 8 threads.

Reading
-------

The top routes clean from scratch, but the repaired timing does not survive it: 1,066 slew and 47 capacitance
violations and setup -254.7 ps at SS, where the repair had reached +33.1 ps. The repair's 1,480 cells (mostly the
scan enable's buffer tree) were sized with no wires on their new nets, and the new global route gave every net new
wires. The partition showed the same in run ``partition-15``. The stage goes back to routing only the changed nets
and their neighbours over the old wires (as in run ``top-10``), whose first detailed-route pass had reached 10,648
violations at 60% when that run ended; it has not yet run to its end. Sizing the repair's new nets on estimated
wires, not on none, is open.

A second trial at 6 threads on the same database with the stage as committed in e543eba (changed nets and the signal
nets of the cells beside a change routed over the old wires): 8,584 cells at or beside a change, wires of 8,430 of
11,097 nets taken out, detailed route 21,387 and 1,461 violations after its first two passes; the third had not ended at this record's
close (it shared the machine with the partition's runs and was paused for 35 minutes during a CI rehearsal).

No database of either trial is kept or signed off.
