Top route with the repair on the routed database
================================================

Run ``top-09`` stopped in the flow's repair after global routing, which placed 22 long-wire repeaters over the partitions where the legalizer could not reach a row (DPL-0036). This run skips that repair, routes the top with ``make top-route`` at six threads, and replaces the setup swaps of the ECO stage by a repair of slew, setup and hold on the extracted routed top (``make top-eco``). The top runs on the partition views of run ``partition-11`` (LEF, Liberty at SS, TT and FF, GDS), copied with the build of run ``top-09``. The flow files are those of the working tree on top of b0771b8.

Start and stage stamps
----------------------

The stamps of the copied build named the partition views by the absolute path of the worktree that built them, so ``make top-route`` in another worktree would have redone the top from the floorplan on. The stamps now hash paths relative to the project. The synthesis and floorplan stamps were checked to equal those of run ``top-09`` under the old path before they were written in the new form.

The placement stamp still differed, because run ``top-09`` was made from a working tree whose ``config.mk`` and hook text changed before it was committed. ``make`` therefore redid placement and the tree stage (8 and 9.4 minutes). Both databases came out byte for byte equal to those of run ``top-09``, so the tree stage figures of that run (1,684 hold buffers, setup +14.6 ps and hold +9.7 ps on placement estimates) stand for this one.

Route stage
-----------

``SKIP_INCREMENTAL_REPAIR = 1`` leaves out the repair after global routing. The stage took 6,842 s at six threads: 7.6 minutes for pin access and global routing, 106 minutes for detailed routing and 19 s for filler. Global routing ended without overflow after 5 extra rounds, as in run ``top-09``::

    M2             1069666        207584           19.41%             0 /  0 /  0
    M6             1373686        319268           23.24%             0 /  0 /  0
    Total          8105212       1145266           14.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 713328 um
    [INFO GRT-0303] Global routing runtime = 00:01:46
    global route finish: 4684 slew and 1 capacitance violations
    worst slack max -57.50
    worst slack min -19.87

The slew violations are the scan enable's ``SE`` pins (worst ``u_softbit_east/out_data[510]`` at 1,772 ps), which only the skipped repair would have buffered. Detailed routing ended without a violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 9,820
     - 41.4 min
   * - 1
     - 1,254
     - 40.4 min
   * - 2
     - 785
     - 11.1 min
   * - 3
     - 24
     - 5.5 min
   * - 4 to 6
     - 1, 1, 0
     - 2.0 min

The routed top has 654,596 um of wire and 335,326 vias, and ``check_antennas`` finds no violation.

.. image:: img/top-10-routed.png

The picture (``make top-picture`` on the routed database) shows the strip's logic in one block across the middle channel, as at the tree stage of run ``top-09``.

Routed repair stage
-------------------

The stage extracts the routed top in a session of its own, because extraction drops the router's patches from the wires of the database in memory. A second session reads the SPEF at SS, TT and FF with each corner's partition view (``read_liberty -corner``) and the flow constraints, which free ``scan_en`` and ``test_mode`` and give every input 0 ps of hold budget, so one hold repair covers the func and shift modes as at the tree stage. It repairs slew (15% margin), setup (5 ps) and hold (8 ps, HB delay cells allowed), removes cells without a load, moves new cells that stand over a partition to the nearest rows beside it, and legalizes only new and resized cells with the rest locked. Global routing is incremental around the changes. The wires of every net whose pins changed, of every net on a changed cell and of the signal nets on the cells within 1 um along the row and one row above and below are taken out, and detailed routing, filler and the database follow. The clock nets of neighbouring cells keep their wires.

Timing on the extracted wires (flow constraints, worst slack and endpoints under 0)::

    eco: routed, 4859 slew and 1 capacitance violations
    eco: routed, slow, setup -101.0 ps (1 endpoints under 0), hold -13.7 ps (24 endpoints under 0)
    eco: routed, typical, setup 99.9 ps (0 endpoints under 0), hold -12.6 ps (45 endpoints under 0)
    eco: routed, fast, setup 207.6 ps (0 endpoints under 0), hold -19.1 ps (149 endpoints under 0)
    eco: repaired, before placement, 90 slew and 1 capacitance violations
    eco: repaired, before placement, slow, setup 33.1 ps (0 endpoints under 0), hold 12.7 ps (0 endpoints under 0)
    eco: repaired, before placement, typical, setup 172.2 ps (0 endpoints under 0), hold 13.1 ps (0 endpoints under 0)
    eco: repaired, before placement, fast, setup 215.1 ps (0 endpoints under 0), hold 8.0 ps (0 endpoints under 0)
    eco: 893 new cells moved off the partitions
    eco: 1480 cells added, 108 resized, 0 moved, 0 removed
    eco: 8584 cells at or beside a change, wires of 8430 of 11097 nets taken out

Slew repair found 704 violations, resized 108 cells and inserted 992 buffers on 682 nets, and the one setup endpoint under 0 at SS was mended with it, so setup repair found nothing left under its margin. Hold repair inserted 488 buffers for 472 endpoints. Legalization moved no cell more than 7.6 um. The figures after repair come from estimated wires for the new nets and from the lifted cells' first positions, so they are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, routed
     - Setup, repaired
     - Hold, routed
     - Hold, repaired
   * - SS
     - -101.0 ps (1 endpoint)
     - +33.1 ps
     - -13.7 ps (24)
     - +12.7 ps
   * - TT
     - +99.9 ps
     - +172.2 ps
     - -12.6 ps (45)
     - +13.1 ps
   * - FF
     - +207.6 ps
     - +215.1 ps
     - -19.1 ps (149)
     - +8.0 ps

The first try of the stage stopped at detailed routing with DRT-0509, because the router no longer takes layer options and reads them from ``set_routing_layers``. The stage now passes none and retries only on DRT-1231.

Not done
--------

- The second try's detailed route did not end. It took its first pass over the whole die, like a route from scratch (50% in 16.7 minutes, 9,110 violations so far), and was stopped to meet the end of the run, so the stage wrote no database. A third of the nets lost their wires (8,430 of 35,258), chiefly the scan enable's new buffer tree and the neighbours of 1,588 changed cells, and the router's first two passes rip up every worker whatever the change. Expect the stage to take about as long as the route stage (some 100 minutes), or take out fewer neighbour wires.

- The finish stage, the GDS and ``signoff run`` (without drc or with it) were not reached, so there are no sign-off figures of the routed top, and the rows of run ``top-06`` in ``signoff/pending`` stand.
- ``make top-dead-check``, ``top-grid-check`` and ``top-mode-report`` (which now reads a SPEF through ``TOP_MODE_SPEF`` for a routed database), and the own checks of flat timing, port skew, IR and scan flush (``make check-all``), were not run on a routed database.
- A detailed route from scratch takes about 100 minutes at six threads, two full rip-up passes most of it, so the top's turn-around from the tree stage to GDS is now over two and a half hours.
- The stage's incremental global route runs in a fresh session, where the router holds no routes of the untouched nets, so the changed nets get guides that ignore the others' demand. The partition's touch-up stage (run ``partition-14``) met the same and now takes out every wire, global routes the routed placement in full (which gives again the guides that detailed route followed), reads the extracted parasitics again and only then repairs and reroutes the changed nets. The top's stage should follow it before its next run.
