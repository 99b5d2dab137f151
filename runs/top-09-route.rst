Top global route at the strip centre
====================================

Run ``top-08`` needed some 50 minutes of rip-up before global routing of the tree database ended without overflow, at the strip centre where the middle channel crosses it and at the strip's north edge near x = 320 um. This run looks for the cause in the placement, changes the placement and tree scripts, and takes the top on through the tree and global route with ``make`` on the partition views of run ``partition-11`` (LEF, Liberty at SS, TT and FF, GDS and netlist copied from that run's build). The flow files are those of the working tree on top of 4afab04, committed as e478dbc. The route stage stopped in the repair after global routing, so the top has no routed database from this run, and no sign-off run was made.

Cause
-----

The middle soft-bit stage was fenced into the middle channel over the whole core height. A fence keeps every other cell out of its box, in global placement as in legalization, so the strip was cut in two at x = 214 to 226 um. The drain combiner and the fit engine were packed in halves on either side of the cut (``img/top-08-cts.png``), and every net between the halves crossed the same 12 um window. The stage's flops sit only over the partition rows, because their bits' pins do, so the fence never needed the strip rows.

A second cause showed once the cut was gone. With routability-driven placement the placer inflates the cells of the crowded strip and pushes them out: in the first trial 8,700 of the strip's cells went up to 100 um into the side channels (x 116 to 128 um and 312 to 324 um), and the tree stage's move of every cell outside the strip back to the centre of its pins packed them into the channel mouths. That is the hot spot near x = 320 um.

Trials
------

Each trial was judged at placement and at the tree stage before detailed routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Tree stage (SS and FF repair)
     - Global route
   * - middle fence in two boxes, routability-driven placement (committed setting)
     - 8,700 cells in the side channels; a repeater over a partition out of the legalizer's reach (DPL-0036)
     - not reached
     - not reached
   * - and the side channels closed for placement (rows taken out, 30 um left at the ends)
     - strip logic spread over the whole 436 um of the strip, the fit engine at both ends; 4,660 cells left over the partitions by global placement
     - setup -423.2 ps after repair (-973.3 before), hold +1.47 ps, 1,591 hold buffers, 3,825 clk leaf delay buffers
     - placed database: 28,000 overflows after 10 rounds (24,370 on M6), 1,466,437 um of wire, 33 min on one thread; tree database: 651 overflowed gcells after 5 rounds and 110 after 10, stopped in round 13 after 28 min
   * - middle fence in two boxes, placement for timing and wire length only (``GPL_ROUTABILITY_DRIVEN = 0``)
     - one block across the middle of the strip, no cell in the channels; 847 cells lifted off the partitions
     - setup +14.58 ps, hold +9.68 ps, 1,684 hold buffers, 1,616 clk leaf delay buffers
     - see below

The spread placement lengthened the drain combiner's paths with chains of long-wire repeaters (``energy_index`` to ``low_scaled``, 1,235 ps of data path at SS) and doubled the wire length, so it was dropped. Its hot spots after five rounds were the soft-bit repeaters that the closed channels had pushed to the channel ends (y 20 to 40 um) and the mouth of the east channel.

Changes
-------

- ``regions.tcl`` fences the middle soft-bit stage in two boxes, one over each partition row, by the height of each bit's pin.
- ``config.mk`` places without routability-driven inflation.
- ``softbit_place.tcl`` lifts the cells that global placement leaves over a partition to the partition's edge on the strip side before legalization.
- ``cts_prepare.tcl`` keeps the cells that it moves to the centre of their pins inside the strip rows (two drain combiner flops landed over a partition, DPL-0036).
- ``dead_cells.tcl`` holds the removal of buffers without a load and a check that stops the flow if any cell drives nothing; the tree stage and a new hook after global routing (``global_route_finish.tcl``) run both, and the hook reports slew and timing after the stage's repair. ``make top-dead-check`` runs the check on a database and then on a copy with an added buffer without a load, which it must fail.
- ``make top-grid-check`` checks that every M2 rail outside the partitions meets a via stack from the M5 straps at least every 5.5 um, and then fails on a copy without the stacks of the strip's top VDD rail.
- ``mode_report.tcl`` (``make top-mode-report``, ``TOP_MODE_GRT=1`` for global-route wires) times a stage database in each mode at SS, TT and FF with the sign-off constraints, and sorts hold by the tap registers, the first soft-bit stage and the drain returns.

Tree stage
----------

::

    cts finish: clk registers from 393.8 to 466.0 ps at SS, mean 414.9 ps
    cts finish: clk at slow, partition pins 201.2 to 202.8 ps (skew 1.6), partition registers 426.8 ps, top registers 449.4 ps, difference 22.6 ps
    cts finish: clk at fast, partition pins 143.9 to 145.4 ps (skew 1.5), partition registers 295.0 ps, top registers 285.4 ps, difference -9.6 ps
    scan order: 32 segments, 6116 flops, 2133 SI pins moved, leaf changes along the chains 2374 before and 920 after
    [INFO RSZ-0032] Inserted 1684 hold buffers.
    cts finish: every cell drives a load
    worst slack max 14.58
    worst slack min 9.68

.. image:: img/top-09-cts.png

The picture shows the tree database: the strip's logic in one block across the middle channel, with the side channels and the strip's ends free.

Hold by mode on the tree database (``mode_report.tcl``, placement wire estimates, sign-off constraints of each mode):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Tap inputs
     - First soft-bit stage
     - Drain returns
     - Whole top
   * - func SS / TT / FF
     - over 20 / 16.5 / 10.0 ps
     - over 20 / over 20 / 13.3 ps
     - 10.0 / 14.5 / 12.0 ps
     - 10.0 / 12.2 / 9.7 ps
   * - shift SS / TT / FF
     - 14.5 / 14.5 / 10.0 ps
     - over 20 / over 20 / 5.6 ps
     - over 20 ps
     - 14.5 / 14.5 / 5.6 ps

Setup in func is +4.9 ps at SS. The 16 lockup latches have a clock buffer each, and their clock pins see at most 18.7 ps of slew. The tree database still has some 4,000 slew violations, all on the ``SE`` pins of the scan flops: the scan enable is connected by the stitch at the start of the tree stage, after placement repair, and is buffered only by the repair at global route.

Global route
------------

The route stage of the third trial (``make top-route``, five threads) reached no overflow after five extra rounds, against some 50 minutes of rip-up in run ``top-08``. The router gives its own run time as 2 minutes (GRT-0303), after pin access::

    M2             1069666        207584           19.41%             0 /  0 /  0
    M4             1041472        184860           17.75%             0 /  0 /  0
    M6             1373686        319268           23.24%             0 /  0 /  0
    Total          8105212       1145266           14.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 713328 um
    [INFO GRT-0303] Global routing runtime = 00:02:01

The overflows of the first rounds no longer lay in the strip. After five rounds all 1,203 were on M6 over the partition rows, each one bit of the soft-bit bus too many (capacity 3, usage 4) in a gcell row where four bits' pins fall within 0.57 um. Those cleared in the later rounds.

Hold by mode with global-route wires (``mode_report.tcl`` on the tree database, routed again with the flow's layer adjustments, before the stage's own repair):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Tap inputs
     - First soft-bit stage
     - Drain returns
     - Worst setup
   * - func SS / TT / FF
     - 5.7 / 2.7 / 6.4 ps
     - over 20 / over 20 / 12.2 ps
     - -21.5 / -12.8 / -13.4 ps (99, 81 and 111 endpoints)
     - -71.8 / +128.4 / +179.5 ps
   * - shift SS / TT / FF
     - -21.6 / -16.5 / -1.5 ps (129, 128 and 2 endpoints)
     - over 20 / over 20 / 12.2 ps
     - over 20 ps
     - +678.0 / +729.1 / +758.1 ps

With routed clock wires the top's registers lose most of the hold margin that the placement estimates gave them, and the tap inputs in shift and the drain returns in func miss by up to 22 ps before repair. The flow repairs hold at this stage against the 0 ps input budgets of the flow constraints, which cover the shift budgets, but the stage stopped before that repair, so whether it clears them is not known. The lockup latch clock pins see at most 19.7 ps of slew. The 4,000 or so slew violations are the scan enable's ``SE`` pins, as at the tree stage.

The stage then stopped. Its repair took 21 minutes, fixed 1,001 slew and 2 capacitance violations with 1,570 buffers on 919 nets, and left 22 long-wire repeaters (``wire10186`` to ``wire10196`` and ``wire10659`` to ``wire10680``, two chains of eleven) where the legalizer could not reach a row::

    [INFO RSZ-0038] Inserted 1570 buffers in 919 nets.
    Took 1267 seconds: repair_design -verbose -slew_margin 30
    [INFO DPL-0034] Detailed placement failed on the following 22 instances:
    [ERROR DPL-0036] Detailed placement failed.

The stage writes no database on this error, so the two nets were not identified. A session that repeated the repair on the tree database alone (SS only, six threads) had not ended after 40 minutes and was stopped. Two chains of eleven repeaters spread along a wire of well over 100 um point to wires that cross a partition, such as a port on the die's edge whose buffer the tree stage moved next to its loads in the strip. The repeaters that repair puts over a partition lie out of the legalizer's default reach of 100 rows. Run ``partition-13`` met the same pattern one level down, where repair at global route put buffers over the register files before legalizing them, and moved that repair to the extracted routed database.

Not done
--------

- Detailed routing, the antenna and filler steps, the setup swaps and the finish stage, so there is no routed picture, no DRT violation count and no ``signoff run`` of this run. The sign-off misses of run ``top-06`` stay in ``signoff/pending``.
- The repair after global routing needs a way to place its long-wire repeaters, for example by legalizing with a larger reach in a hook of its own, or by leaving port buffers near their ports so that no wire crosses a partition unbuffered.
- The reset control's fence (x 208 to 214 um, between the tap bands) still cuts the strip at the middle channel, and the drain combiner lies on both sides of it. Global routing converged with it, but the fence can move to the strip's edge.
- The project's own checks (flat timing, port skew, IR and scan flush) need the final database and were not run. ``make top-grid-check`` (floorplan database) and ``make top-dead-check`` (tree database) pass and fail on their broken copies.
- Setup at the tree stage is +4.9 ps at SS in func with placement estimates, so the setup ECO stage is likely to be needed after routing.
