Partition clock tree and first route
====================================

This run places the partition again from the run 06 inputs and takes it through scan stitching, the clock tree and repair at SS and FF, global routing and detailed routing. The tree is the stock TritonCTS tree on LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) with clock wires estimated on M5. The register file clock pins are taken off ``clk`` before the tree and hung on a free-running tree buffer after it. The constraints are sourced again once the tree is built, and timing repair then runs at both corners with a 5 ps setup margin and a 10 ps hold margin.

The fences are dropped once the cells are placed, so tree and hold buffers can sit next to the flops they serve. The stitch then builds two chains of 1,544 flops, each a serpentine over 4 um columns of its half of the partition. Each chain holds 1,509 ``clk`` flops, a ``DLLx1`` lockup latch and 35 ``ring_clk`` flops. A ``BUFx4`` sits at each scan port. No chain ends on ``u_status_crossing/u_toggle_sync/stage1``. Because ``SDFHx1`` has only QN, a bit comes out of a chain inverted after an odd number of flops.

::

    scan stitch: chain 0 has 1544 flops and one lockup latch, ends on u_ring_node/reg_write_data\[27\]$_DFFE_PP_
    scan stitch: chain 1 has 1544 flops and one lockup latch, ends on u_ring_node/out_data\[1\]$_DFF_P_
    cts finish: before repair
    worst slack max -65.01
    worst slack min -115.52
    [INFO RSZ-0032] Inserted 3105 hold buffers.
    cts finish: after repair
    worst slack max -20.55
    tns max -20.55
    worst slack min 9.67

The early macro branch did not work in this pass. The tree has only 54 buffers ahead of the clock gates, and those near the register files are leaves at about the lane flops' own arrival, so no buffer within 30 um was 40 ps early. The register file clocks arrive between 37 ps late and 20 ps early against the mean of their lane's flops, and hold repair covered the 50 ps of hold at the macro inputs with buffers instead. A later pass must give the register files their own buffer, driven from a tree level about 40 ps ahead of the leaves.

::

    cts finish: lane 2 flops at 317.1 ps on average
    cts finish: g_lane\[2\].u_bin_engine/u_bank_b/u_macro/wclk on clknet_leaf_5_clk at 354.6 ps, -37.5 ps before lane 2 flops
    cts finish: g_lane\[1\].u_bin_engine/u_bank_b/u_macro/wclk on clknet_leaf_0_clk at 311.2 ps, 20.3 ps before lane 1 flops

The insertion delay to the bin engine flops is 317 to 332 ps on average at SS, above the planned 250 ps, and spreads from 309 to 454 ps. Repair reported 3,105 hold buffers, and 1,802 cells named ``hold*`` are left in the database. Of those, 647 drive an SI pin directly, because each QN feeds the next SI and ``scan_en`` is left free in the flow constraints. A walk from each ``scan_in`` through buffers finds 1,544 flops and one latch before its ``scan_out``.

The clock tree database was timed again in one session a corner with ``make -f flow/nse_partition.mk partition-timing`` (func constraints, placement parasitics, M5 clock wires)::

    report: setup and hold at SS, constraints/nse_partition.func.sdc
    worst slack max -11.78
    tns max -11.78
    worst slack min 4.49
    report: setup and hold at FF, constraints/nse_partition.func.sdc
    worst slack max 136.02
    worst slack min 9.67

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06, placed
     - Run 07
   * - WNS / TNS at SS
     - +13.5 ps / 0 (ideal clocks)
     - -11.8 ps / -11.8 ps (tree built, estimated)
   * - Worst hold slack at SS, FF
     - +30.7 ps (ideal clocks)
     - +4.5 ps, +9.7 ps (tree built, estimated)
   * - Hold buffers
     - 0
     - 3,105 inserted, 1,802 left
   * - Placed cells, cell area
     - 33,599, 4,438 um2
     - 37,533, 4,791 um2 (tree built)
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations
     - not run
     - 51, route stopped

Global routing met no overflow after ten extra iterations, with 36% of the resources used (M2 43%, M3 53%, M4 18%, M5 26%) and 256,884 um of wire, so the run went on to detailed routing.

Detailed routing went from 11,487 violations to 1,868, 1,670, 269, 90 and 52 over the first iterations, and then stayed at 51 through the stubborn-tile passes. The route was stopped there for lack of time, so there is no routed database, antenna repair, fill or GDS from this run. In the report of iteration 5, 45 of the 90 violations lie on M5 at the north edge, between signal pins and the M5 supply straps that run to the die edge::

    violation type: Metal Spacing
        srcs: net:VDD net:drain_sum[2]
        bbox = (61.5600, 118.9330) - (61.5720, 119.0280) on Layer M5

The pin script spreads the pins evenly along the edge without regard to the straps (0.12 um wide at a 5.4 um pitch), so some pins stand within spacing of a strap, and the router cannot move either. The pins must skip the strap tracks, which changes the floorplan. The other violations sit in a cluster at the pin edge of the lane 0 register files (x = 13.5 um, y = 36 to 41 um), with one short into the lane 2 bank B register file.

.. list-table::
   :header-rows: 1

   * - Stage, 8 threads
     - Time
   * - Clock tree, stitch and repair
     - 131 s
   * - Global route
     - 170 s
   * - Detailed route
     - about 36 min, stopped

The single setup miss was not repaired at global route, because incremental repair is switched off there in this pass to keep the run short. The placement used here was built before the latest change to the placement repair script, so its stamp no longer matches and placement will run again.

The picture ``img/partition-07-route.png`` shows the cells after the tree and hold repair, with the colours of run 05. It shows no wires.

Not checked: routed timing at SS and FF from extracted parasitics, the GDS, the shift mode, a flush of the scan chains, the clock slew and port skew limits, IR drop and every sign-off check.
