Top clock tree and route on the partition views
===============================================

This run rebuilds the top from the floorplan on the partition's routed views (``build/nse_partition/views``, LEF, SS and FF Liberty) with ``make top-final``: floorplan and placement on 4 threads, the clock tree and routing on 8. The new stages are ``top-cts``, ``top-route`` and ``top-final`` with content-hash stamps as in the partition flow. The clock tree stage stitches the scan chains, builds the tree, drives the partitions' clock pins from a trunk of their own and delays the top's tree by the partitions' insertion delay, then repairs setup and hold at SS and FF after the constraints are sourced again with ``::clock_tree_built`` set. The scripts were first tried on the trial abstract (``make top-trial-abstract``), which has no Liberty.

The run did not reach detailed routing. Global routing needed three rounds of changes (below), and the last one stopped in the stock script, so there is no routed database, no ``final.gds`` and no sign-off run of the routed top. The early sign-off of the placed database on the views gives SIGNOFF PARTIAL (lock, placement taps, sdc, constrained and exceptions pass).

Floorplan
---------

::

    floorplan: partition 86.076 x 119.340 um, top cell area 3775.1 um2
    floorplan: die 435.942 x 272.430 um, aspect 1.600
    floorplan: strip rows 27.43 um high, 27.33 um needed at 32%
    floorplan: channels 12.00 um, end bays 25.66 um wide

``place_macro`` puts the partitions on the site grid at a pitch of 98.064 um, which leaves 11.988 um between neighbours. The south row (``u_part_x0`` to ``x3``) is in R0 and the north row in MX, so every partition faces the strip with its pins. The reset control now has a fence of its own west of the middle soft-bit stage, between the tap bands of column 1. Left free, the pull of the reset pins on the south edge took it into the corners of the end bays, 200 um from the registers that it resets, and its registers came 40 to 90 ps late on the tree.

Scan
----

The floorplan swaps all 6,116 top flops for ``SDFH`` (``scan_swap.tcl``), and ``scan_stitch.tcl`` builds sixteen chains before the tree. Chain ``k`` starts at ``scan_in[k]``, runs through ``u_part_*/scan_out[k mod 2]``, takes the top's ``ring_clk`` flops nearest that pin, a ``DLLx1`` lockup latch on ``ring_clk``, then the nearest ``clk`` flops, and ends at ``scan_out[k]``. The partition's chains end on ``ring_clk`` flops, so no latch is needed in front of the top's ``ring_clk`` flops. No chain ends on a synchronizer's first stage.

::

    scan stitch: 5768 clk flops, 348 ring_clk flops, 6 synchronizer first stages
    scan stitch: chain 0 runs through u_part_x0/scan_out[0], then 381 top flops and one lockup latch, ends on u_softbit_west/out_data\[426\]$_DFF_P_

``make top-scan-check`` walks every chain back from its port. It passed on the clock tree database of the trial (6,116 of 6,116 flops on the chains), and with one SI looped back to its own QN it failed, as it must.

Clock tree
----------

The tree builder would put the partitions on a macro tree of their own, so their ``clk`` and ``ring_clk`` pins are taken off before the tree. The tree builder then left about 120 ps between the registers at the ends and in the middle of the strip (trial abstract, 350 to 470 ps at SS). Every leaf that reaches its registers early now gets ``BUFx2`` delay buffers ahead of its driver, up to the arrival that all but a twentieth of the registers meet.

After the tree each clock gets a trunk to the partitions: a ``BUFx12`` root in the middle of the strip and a ``BUFx12`` branch between each pair of columns, so every pin lies at the same wire length from its branch. The partition's insertion delay is read from its Liberty, midway between the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. At SS that is 271.5 ps for ``clk``, against the 270.1 ps mean of the partition's own registers. A chain of ``BUFx2`` ahead of the top's tree then brings the top's registers to the partition's. Balancing at SS alone left the top 31 ps early at FF, because the chains scale less from SS to FF than the partition's tree, so the chain now closes the mean of the SS and FF misses.

::

    cts finish: clk registers from 371.9 to 393.9 ps at SS, mean 383.2 ps
    cts finish: partition clk insertion 271.5 ps at slow
    cts finish: partition clk insertion 168.5 ps at fast
    cts finish: clk at slow, partition pins 230.8 to 233.2 ps (skew 2.4), partition registers 503.5 ps, top registers 516.8 ps, difference 13.3 ps
    cts finish: clk at fast, partition pins 156.3 to 158.6 ps (skew 2.3), partition registers 325.9 ps, top registers 304.6 ps, difference -21.2 ps
    cts finish: ring_clk at slow, partition pins 207.6 to 208.8 ps (skew 1.2), partition registers 271.5 ps, top registers 275.9 ps, difference 4.4 ps
    cts finish: ring_clk at fast, partition pins 136.6 to 137.7 ps (skew 1.2), partition registers 176.2 ps, top registers 166.9 ps, difference -9.3 ps

.. list-table::
   :header-rows: 1

   * - Figure, ``clk``
     - SS
     - FF
   * - Insertion at the partition pins
     - 230.8 to 233.2 ps
     - 156.3 to 158.6 ps
   * - Partition registers (pins plus view insertion)
     - 503.5 ps
     - 325.9 ps
   * - Top registers, mean
     - 516.8 ps
     - 304.6 ps
   * - Top minus partition
     - +13.3 ps
     - -21.2 ps

The figures are placement estimates with clock wires on M5, from the session that built the tree. The balance uses 764 leaf delay buffers on ``clk`` and 53 on ``ring_clk``, then 7 in front of the ``clk`` tree and 1 in front of the ``ring_clk`` tree (825 in all). Repair at SS and FF then gave::

    cts finish: before repair
    worst slack max -124.72
    worst slack min -52.88
    [INFO RSZ-0032] Inserted 4084 hold buffers.
    cts finish: after repair
    worst slack max 3.60
    tns max 0.00
    worst slack min 9.47

About a third of the hold buffers sit on the scan paths from one QN to the next SI, because ``scan_en`` is free in the flow constraints.

The picture ``img/top-03-cts.png`` (``make top-picture`` on the clock tree database) shows the strip after the tree and repair: the drain combiner in orange, the fit engine in purple, the ring and reset control in cyan, the soft-bit stages in green, the tap bands in blue along the partition edges, and clock cells in red. No cell is left in the corners of the end bays.

Routing
-------

Global routing of the trial overflowed by 60,904 units, almost all on the horizontal layers (M6 32,672, M4 18,547, M2 9,642), and 30 extra rounds did not clear it. The congestion lay over the partitions next to the strip, where the soft-bit bus, the drain buses and the tap run on M6, and in the strip east of the middle stage. Three changes were made:

* M6 and M7 are derated by 5% instead of 25% (``fastroute.tcl``), since they hold no cell pins over the partitions.
* The start utilization of the strip went from 40% to 32%, which makes the strip rows 27.4 um high instead of 22.3 um.
* Placement leaves port buffers and repeaters in the corners of the end bays, because the rows beside the pins lie under the partitions and the fences keep them out of the strip (a tap bit ran 168 um to a buffer in the north-east bay and back). The clock tree stage now moves each port buffer and the repeaters behind it next to the cells that they serve, and every cell left outside the strip rows to the centre of its pins.

.. list-table::
   :header-rows: 1

   * - Global route, two extra rounds
     - Overflow M2
     - M4
     - M6
     - Total
   * - Trial, strip at 40%, stock derating
     - 9,642
     - 18,547
     - 32,672
     - 60,904
   * - Trial, M6 and M7 at 5%
     - 1,003
     - 1,798
     - 18,148
     - 20,964
   * - Views, strip at 32%, buffers moved
     - 305
     - 377
     - 2,540
     - 3,223

With the stock thirty rounds the last row was still in overflow after 50 minutes, so global routing now runs two rounds and ends with the overflow (``-allow_congestion``). The stock script's incremental route after power recovery takes no arguments and stopped on the same overflow (GRT-0116), so ``global_route_prepare.tcl`` adds ``-allow_congestion`` to it too. That route then ended, but the parasitic estimate right after the antenna pass found no global route and the stage stopped::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The overflow itself must go before the route can finish cleanly. The next steps are a wider strip or fewer wires in it (the 4,084 hold buffers and 825 delay buffers sit there), and a global route script of the project's own without the incremental step.

.. list-table::
   :header-rows: 1

   * - Stage, threads
     - Time
   * - Floorplan and placement, 4
     - 19 min
   * - Clock tree, stitch and repair, 8
     - 505 s
   * - Global route, two extra rounds, 8
     - 176 s, then stopped

Not checked
-----------

Detailed routing, antenna repair, fill, the final database, the GDS and every sign-off check of the routed top are not done in this run. No timing from extracted parasitics, no IR drop and no DRC exist for the top. The leaf delay buffers are clock cells whose power has not been measured. Placement ran on the partition views of 00:10, and the tree on those of 01:30, whose LEF is the same. The tree was built on the views of 00:55 and again on those of 01:30, and both gave the figures above. Scan was not flushed in simulation.
