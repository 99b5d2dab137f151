Partition touch-up on the rerouted database
===========================================

Run ``partition-13`` repaired the extracted routed partition to +9.1 ps of setup and +10.0 ps of hold and routed it again from scratch, after which a partial sign-off found setup -19.6 ps at SS, hold -18.1 ps at FF (82 endpoints, register file inputs) and 43 slew pins at SS (67 at FF). This run adds a second repair stage on the extracted wires of that route (``make partition-touchup``, ``flow/nse_partition/eco_touchup.tcl``) between the routed repair and the finish stage. It starts from the database of run ``partition-13``, whose stage stamps match the committed flow, so ``make`` redoes only the new stage and the finish. Every try ran at 8 threads.

Why the first repair left misses
--------------------------------

The stage's own timing of the rerouted partition equals sign-off's figures of run ``partition-13`` to the hundredth of a picosecond::

    touchup: round 1, routed, slow      clk setup -19.64   hold 6.66
    touchup: round 1, routed, typical   clk setup 229.88   hold -5.14
    touchup: round 1, routed, fast      clk setup 282.58   hold -18.07

Two causes were found. ``repair_design`` judges slew on estimated wires, so it repairs 12 nets where the extracted wires put about 80 pins over the limit (most on ``u_lag_correlator/net4404``, which a BUFx24 drives to 104 loads across the lag correlator, and on scan hops such as ``product_low[1][13]`` to the lane 3 ``entry_b3[22]`` SI pin, 71 um away). And the buffers of the first repair were placed and sized on estimated wires, while the route from scratch also moved the clock tree's wires. The stage therefore splits every net that is over the slew limit on its extracted wires into groups of at most 12 loads within 30 um, each driven through a buffer on the line from the driver (one for every 50 um), and leaves a group within 15 um of the driver on it.

Routing the touched-up partition
--------------------------------

Four ways of routing the repair were tried, each stopped once its fault showed:

- Detailed route over the untouched nets' old wires, with the wires of changed nets and of their neighbours' signal nets taken out: 303,489 violations at 30% of the first pass, against 3,035 for the route from scratch of run ``partition-13``. Stopped.
- All wires taken out and the guides kept: global route's incremental step in a fresh session routes the changed nets without the other nets' demand (a probe of one inserted buffer reported 0.29% usage on M2), and detailed route came down only to 894 violations after seven passes in 75 minutes. Stopped.
- A full global route of the routed placement first: the router skips nets that have wires (0 um of wire), and with the wires taken out it replaced the SPEF parasitics by its own estimates, so repair saw 0 slew nets and 27 setup endpoints instead of 80 pins and 8. The stage now reads the SPEF again after it. With that, the full route of the routed placement gave 256,579 um of wire (256,550 um in the trial of run ``partition-13``), but the incremental step after the repair then ran for over half an hour without ending. Stopped.
- The stage as committed: repair on the extracted wires, legalize the new and resized cells with the rest locked, take out every wire, global route in full, detailed route.

Repair on the extracted wires, before placement::

    touchup: round 1, 2 nets over the slew limit split by 2 buffers
    touchup: round 1, repaired, before placement, slow      clk setup 8.33   hold 22.99
    touchup: round 1, repaired, before placement, typical   clk setup 229.88 hold 15.26
    touchup: round 1, repaired, before placement, fast      clk setup 282.58 hold 10.01
    touchup: round 1, 656 cells added, 8 resized or moved (0 moved), 0 removed

``repair_design`` added 15 buffers on 12 nets, setup repair resized 7 cells (5 to SLVT) and swapped pins on 4, and hold repair inserted 639 buffers for 403 endpoints at a 10 ps margin. The global route of the repaired placement needed all of its 30 extra rounds and ended with 928 overflows (283,753 um of wire, 10% more than before the repair), so the 639 hold buffers crowd the same band edge as in run ``partition-13``.

Detailed routing on those guides went slower than the route from scratch of run ``partition-13``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it, this run
     - Run ``partition-13``
   * - 0
     - 17,594 (17 min)
     - 13,085
   * - 1
     - 3,223 (20 min)
     - 2,186
   * - 2
     - 3,182 (17 min)
     - 338
   * - 3
     - 530
     - 100
   * - 4 to 8
     - 274, 230, 222, 213, 205 (about 4 minutes a pass)
     - 8, 3, 0

The record closes with the route in its ninth pass at about 200 violations and falling by a few per pass, 109 minutes into detailed routing, so the stage has written no database, and neither the finish stage, the views nor a sign-off run followed. The partition's figures stay those of the partial sign-off of run ``partition-13``, and its rows in ``signoff/pending`` name them.

Next steps
----------

The hold buffers are the cost. At a 10 ps margin repair put 639 of them, most at register file inputs, which need 50 ps of hold at every corner, into the band edge that already needed a lower layer adjustment in run ``partition-13``, and the global route then overflowed. The lever is the register files' clock arrival against that of the flops that drive their inputs: the earlier the register files are clocked, the less hold their inputs need, which is what the plan's early branch is for, and this run did not read how early the routed tree clocks them. Delay cells at their inputs, placed in the channel beside them where the routing has room, are the other way. A smaller hold margin on the extracted wires (the route on the same guides moved slack by a few picoseconds) would also roughly halve the count.
