Partition grid, clock tree and scan order
=========================================

This run rebuilds the partition with ``make`` from the RTL with the registered core reset (run ``partition-10``), with M5 straps at half the pitch, the clock gates gathered at the clock entry, an SLVT tree and the scan chains ordered along the clock leaves once the tree is built. The flow is that of commits 4eb77ff and bb744b3, run in a worktree at 6 threads (the tree stage of the trial at 2 threads), and the full ``signoff run`` was made with ``--record``. The partition routes without a violation, but its setup, hold and slew miss at sign-off, because the repair at global route had to be skipped.

Grid
----

The M5 straps now stand at a 2.7 um pitch, so every register file is crossed by three straps of each net. The floorplan builds the 31 pairs that fit inside the core, and ``power_sources.py`` writes their 868 crossings a net with the top's M6 straps into both partition configurations::

    pins: 227 pins on 1253 free M5 tracks along the north edge, 32 strap pairs, 0.120 um clearance
    power sources: VDD 31 M5 straps x 28 M6 straps = 868 points

Clock tree
----------

The 24 clock gates of the register groups are placed in a block of eight columns under the ``clk`` pin before the tree is built, and the tree uses SLVT buffers. A trial on the placed database of run ``partition-08`` compared the steps (register arrivals at SS on placement estimates, ``clk`` and ``ring_clk`` registers together)::

    exp base:          3088 registers, mean 308.0 ps, 82.7 to 339.1 ps
    exp balance:       3088 registers, mean 308.0 ps, 82.7 to 339.1 ps   (-balance_levels)
    exp gates_balance: 3088 registers, mean 293.1 ps, 82.7 to 316.6 ps   (gates at the entry)
    exp gates_slvt:    3088 registers, mean 252.9 ps, 70.9 to 283.3 ps   (and SLVT buffers)

The chain order (``flow/scan_order.tcl``) groups the flops of each chain segment by clock leaf. On the tree database it moved 1,832 SI pins and cut the leaf changes along the chains from 1,837 to 410, and hold repair at the tree stage then placed 298 buffers instead of 957::

    cts finish: lane 0 flops at 260.5 ps on average
    cts finish: lane 1 flops at 248.1 ps on average
    scan order: 4 segments, 3089 flops, 1832 SI pins moved, leaf changes along the chains 1837 before and 410 after
    [INFO RSZ-0032] Inserted 298 hold buffers.
    cts finish: after repair
    worst slack max 4.29
    worst slack min 9.93

The views, each written in a session with one corner alone, give the ``clk`` insertion over the 3,019 registers::

    views: SS clk insertion 225.0 ps mean, 186.1 to 279.7 ps over 3019 registers
    views: TT clk insertion 173.2 ps mean, 142.5 to 223.9 ps over 3019 registers
    views: FF clk insertion 145.1 ps mean, 118.6 to 193.6 ps over 3019 registers

Routing
-------

Global routing stopped twice in its repair step with ``GRT-0183`` (heap underflow in 3D maze routing) on a ``lane_entry_d2`` net, once with a 20% slew margin and once without it. The repair at global route is therefore skipped (``SKIP_INCREMENTAL_REPAIR = 1``). Two later trials on the tree database, outside ``make`` at 4 threads, showed that the failure is not tied to the repair itself: with the clock nets' non-default rules taken off, the stage stopped the same way on ``g_lane[3].u_bin_engine/_0100_``, and a plain global route without the flow's layer adjustments stopped on ``lane_entry_d2[39]`` before any repair. The router fails where it falls back to maze routing around the bin engines, which the M5 straps at the new pitch crowd (review row R22). Global routing then ends without overflow, and detailed routing ends without a violation after 77 minutes at 6 threads. The slew stage swapped 14 drivers to SLVT and left 30 pins over their limit.

Sign-off
--------

``signoff run signoff/nse_partition.toml -j 8 --record`` (29 minutes) ended FAIL, with 25 checks passing, DRC, LVS, equivalence, gate simulation, the bench and the mutants among them::

    FAIL  electrical   7 of 13 items passed
    FAIL  slack        29 of 36 items passed
    FAIL  ir           2 of 4 items passed
    SIGNOFF FAIL nse_partition (not signed off): 25 passed; failed: ir, slack, electrical

The drop now meets the partition's 0.6% on both rails, fed at the 868 crossings a net, and ``ir`` failed only because the pending rows of run ``partition-10`` no longer matched a miss. Those rows are removed::

    VDD  Worstcase IR drop: 3.06e-03 V   Percentage drop  : 0.44 %
    VSS  Worstcase IR drop: 3.04e-03 V   Percentage drop  : 0.43 %

The maps ``img/partition-11-ir-VDD.png`` and ``img/partition-11-ir-VSS.png`` (``flow/nse_partition/voltage_map.py``, red at 4.2 mV) show no pin near the limit. The register file pins, which were black in run ``partition-10``, are now yellow to green.

Setup, hold and slew miss, because the routed wires differ from the placement estimates on which the tree stage last repaired, and the skipped repair at global route would have seen them::

    fail setup/func/SS: -0.065121 ns, g_symbol[3].u_error_unit/tangential[3]$_DFF_P_/QN to u_lag_correlator/product_low[1][12]$_DFF_P_/D; 9 of 6828 endpoints miss
    fail hold/func/SS: -0.033963 ns, u_lag_correlator/lag_sum[1][45]$_DFF_P_/QN to u_lag_correlator/lag_snapshot[1][13]$_DFF_P_/SI; 9 of 6826 endpoints miss
    fail hold/func/FF: -0.0523 ns, g_lane[0].u_bin_engine/drain_clear_d3$_SDFF_PP0_/QN to g_lane[0].u_bin_engine/u_bank_b/u_macro/wen_in; 367 of 6826 endpoints miss
    fail slew/func/SS: 30 pins over; worst lane_bin_sum_d3[166]$_DFF_P_/D 0.4311 ns (at most 0.32)

The misses are listed in the pending file with these figures. They need a repair stage on the routed database (extracted parasitics, buffers and resizing at SS and FF, incremental routing of the touched nets), or the repair at global route back with the router's failure avoided.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``partition-08`` / ``partition-09``
     - ``partition-11``
   * - M5 strap pitch
     - 5.4 um, 448 feed points a net (run ``partition-10``)
     - 2.7 um, 868 feed points a net
   * - ``clk`` insertion at SS, view
     - 270.1 ps
     - 225.0 ps (186.1 to 279.7)
   * - registers' arrival at SS, own figure on the tree database
     - 306 ps mean, 251 to 373 ps
     - 248 to 261 ps lane means
   * - hold buffers at the tree stage
     - 1,608
     - 298
   * - detailed route violations
     - 0
     - 0
   * - sign-off drop VDD / VSS (limit 0.6%)
     - 0.849% / 0.880% (run ``partition-10``, fed at the crossings)
     - 0.44% / 0.43%
   * - sign-off setup / hold at their worst corner
     - +6.2 / +2.2 ps (run ``partition-09``)
     - -65.1 ps at SS / -52.3 ps at FF
   * - pins over the slew limit at SS
     - 1 (336 ps)
     - 30 (431 ps)

Not done: the repair on the routed database that the misses need, the own checks (IR totals, flat timing, scan flush) on this database, and the saturating revision's ECO on it. The picture ``img/partition-11-routed.png`` shows the routed partition's wires on M2 to M5.
