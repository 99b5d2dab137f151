Run partition-15: touch-up with delay cells, and a full route that undoes the repair
====================================================================================

Commit a20d523 (flow), ``make partition-touchup PARTITION_CORES=8`` on the routed database of run ``partition-13``
(``build/nse_partition/eco.odb``), 4,696 s. The stage read the extracted routed partition, repaired it, and then
global routed and detailed routed the whole partition again on the same placement, as in run ``partition-14``.

What changed against run partition-14
-------------------------------------

- Hold repair may use the HB delay cells, which the platform bars with the weak cells.
- Hold margin 6 ps instead of 10 ps.
- A first try without ``-allow_congestion`` stopped at global route with 11 overflows (``GRT-0116``), single tracks
  in the lag correlator's own nets at y = 55 um, not at the new cells. The stage was run again with a limit of 50
  overflows, counted from the router's congestion report (4 listed there against a total of 11 in its summary).

Figures
-------

Worst slack in ps of the ``clk`` group from the stage's own report (flow constraints, OpenRCX extraction, SS, TT and
FF each with its own Liberty)::

    stage                          setup SS   hold SS   hold TT   hold FF
    routed (run partition-13)       -19.64      +6.66     -5.14    -18.07
    repaired, before placement      +10.19     +22.99    +13.13     +6.03
    touched up (routed again)       -52.99      -7.75    -16.24    -24.62

Repair: 15 buffers in 12 nets for slew, 2 nets split, 7 cells resized for setup, 249 hold endpoints mended with 219
buffers and delay cells; 300 cells added and 8 resized in all, no base cell moved. Global route: 4 overflows listed.
Detailed route, violations after each pass (minutes)::

    13,828 (12.2)  2,410 (14.7)  2,095 (12.5)  181 (8.6)  18 (2.0)  2 (1.4)  1  1  0 (1.9)

After the route the stage's slew report lists 201 pins over 320 ps (worst ``lag_accumulator[1][61]`` SI at 547 ps),
against 60 or so on the routed database before the repair.

Reading
-------

The delay cells cut the hold buffers from 639 to 219 and the global-route overflows from 928 to 11, and the route
ended clean in about the time of run ``partition-13``. But routing every net again from a new global route does not
reproduce the wires that the repair saw: setup moved by 63 ps and hold by 30 ps from the repaired figures, and the
nets that the repair buffered for slew came out on longer routes. Runs ``partition-13`` and ``partition-14`` showed the
same drift at a smaller scale. A repair on extracted wires can hold only if the other wires stay: the next touch-up
keeps every wire and its guide, and routes only the nets whose pins changed and the signal nets of the cells beside a
change. Run ``partition-14``'s detailed route over old wires had begun with 303,489 violations because that session
had extracted the parasitics from the same database, which drops the router's patches from the wires; the next
stage extracts in a session of its own (as the top's repair stage already does).

No database of this run was finished or signed off.
