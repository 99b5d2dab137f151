Run partition-24: the partition laid out again with the new crossing
=====================================================================

Commit 197aa90 (RTL, crossing exceptions in func mode in both directions, the flow's ``scan_out`` against
``ring_clk``), ``make partition-final PARTITION_CORES=8`` from an empty build folder, over two sessions: the first ran
every stage from synthesis through the routed touch-up; the second, with the build folder kept, added the routed DRC
repair stage (commit 83cab36) and ran it, the hold stage and the finish, then ``make partition-views`` and the full
sign-off. The figures below are the stage logs' and the sign-off's own.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 273 s
     - 34,189 cells, 6,102.5 um2
   * - floorplan
     - 65 s
     - outline 84.996 x 118.260 um at 52.2% starting utilization (the die of the earlier runs)
   * - placement
     - 484 s
     - 64% utilization after placement
   * - clock tree
     - 455 s
     - flow constraints before repair: setup -46.18 ps (TNS -168.7 ps), hold -8.61 ps; after repair +5.23 and +9.94 ps
   * - routing
     - 6,229 s
     - detailed route 11,261 / 1,792 / 1,385 / 84 / 31 / 31 / 31 / 0 violations; stuck at 31 for three passes
   * - routed repair
     - 8,024 s
     - 414 cells added; its route left 2 M4 shorts (below)
   * - routed touch-up
     - about 4,200 s
     - 55 cells added, 1,301 nets routed again; the 2 shorts kept
   * - routed DRC repair
     - 1,247 s
     - 70 nets routed again, the 2 shorts on widened guides; 0 violations
   * - hold by threshold-voltage swaps
     - 119 s
     - no swap needed: hold +5.47 ps, setup +9.51 ps (worst over SS, TT and FF, flow constraints)
   * - finish
     - 164 s
     - final database, netlist and GDS

The routed repair read the extracted route and found, at SS, TT and FF (worst setup and hold on ``clk``, ps)::

    eco: routed, slow       setup -22.97   hold -15.48
    eco: routed, typical    setup 235.52   hold -22.11
    eco: routed, fast       setup 279.68   hold -26.96
    eco: repaired, before placement, slow     setup 10.47   hold 20.89
    eco: repaired, before placement, typical  setup 236.40  hold 14.71
    eco: repaired, before placement, fast     setup 280.11  hold 10.18
    eco: 414 cells added, 36 resized or moved (10 moved), 0 removed

Its route of the repaired partition went 12,819 / 2,150 / 1,941 / ... / 16 / 6, then held at 2 to 4 shorts on M4
until the router's last pass, and the stage ended after 8,024 s with 2 shorts left for the touch-up. Each of the first
three passes took about 20 minutes at 8 threads, three times as long as the partition's earlier routed repairs.

The touch-up repaired on the extracted wires (2 nets over the slew limit split by 3 buffers; 55 cells added, 9 resized)
and took out the wires of 1,301 of 1,436 nets at or beside its 850 changed cells. Its route went 4,382 / 599 / 436 /
36 / 7 / 7 / 2 at about 10 minutes a pass for the first ones, and then held at the same 2 shorts.

The two shorts are those that the routed repair's route left, where kept wires of two nets touch a register file's M4
obstruction at its east edge (the route stage's report)::

    violation type: Short
        srcs: inst:g_lane\[2\].u_bin_engine/u_bank_b/u_macro net:g_lane\[2\].u_bin_engine/read_data\[90\]
        bbox = (60.9970, 14.3520) - (61.0760, 14.3760) on Layer M4
    violation type: Short
        srcs: net:lane_entry_d2\[139\] inst:g_lane\[2\].u_bin_engine/u_bank_b/u_macro
        bbox = (61.0450, 28.0800) - (61.0760, 28.1040) on Layer M4

The touch-up's own report on the extracted result (flow constraints, worst slack on ``clk`` in ps) shows no pin over
the slew limit and::

    touchup: touched up, slow       setup 9.53     hold 19.41
    touchup: touched up, typical    setup 236.90   hold 15.26
    touchup: touched up, fast       setup 273.17   hold 5.51
    touchup: in all, 55 cells added, 9 resized, 0 moved, 0 removed

Routed DRC repair
-----------------

The touch-up reroutes only the nets beside its own changes, so the two shorts of the routed repair's route stayed.
The new stage (``make partition-drc``, ``flow/nse_partition/eco_drc.tcl``) reads the touch-up's detailed-route report,
takes out the wires of the nets that it names and of every signal net whose route guide reaches within 1 um of a
violation, and routes them again over the other wires. Three tries in this session, each read from its log:

1. The two nets alone, with the filler cells left in place: 97, 95, 95 violations after three passes (15 M1 and 74
   M2 metal spacing, 4 M4 shorts, one end-of-line keep-out), stopped there. Their cause was not examined; the next
   tries take the fillers out for the route and put them back after it, as the touch-up does.
2. The two nets and 68 neighbours by guide, fillers out: 236, 113 (again 15 M1 and 75 M2 spacing among them), 112,
   6 and then 2 M4 shorts for more than 15 passes, where the two nets came back to the same spot. The wire dump of
   ``g_lane[2].u_bin_engine/read_data[90]`` showed why: the net runs down the M5 column at the east edge of
   ``g_lane[2]``'s register files, whose three M5 tracks between the files' edge (x = 61.176 um) and the VSS strap
   (x = 61.38 um) are taken by other read-data nets; the column's other tracks lie over the file, where no via can
   drop to M4, and the net's guide kept it in that column, so the router dropped to M4 over the file's obstruction.
   Stopped.
3. As 2, with the two nets' guides widened to the box of their pins, 2 um larger, on M2 to M5: 282, 111, 111, 9, 4,
   0 violations.

Hold and finish
---------------

The hold stage found no endpoint under its 2 ps target and swapped nothing (hold +5.47 ps, setup +9.51 ps over SS, TT
and FF on the flow constraints, extracted). ``make partition-views`` wrote the SS, TT and FF views, one corner a
session, and the abstract: clock insertion at SS 231.6 ps mean over 3,021 ``clk`` registers (207.7 to 265.2 ps) and
57.0 ps over 70 ``ring_clk`` registers. ``make partition-views-release`` copied the LEF and Liberty under
``views/partition``, from where the top's flow now reads them. Layout picture of the final partition (metal of M2 to
M5 from the GDS): ``runs/img/partition-24-routed.png``.

Sign-off
--------

The first full sign-off (``make partition-signoff PARTITION_CORES=4``) ended ``SIGNOFF FAIL``: 28 checks passed, and
``slack`` failed on one endpoint in shift mode at every corner::

    fail hold/shift/SS: -0.10349 ns (at least 0), u_status_crossing/toggle_seen$_SDFF_PP0_/QN to
        u_status_crossing/u_seen_sync/stage1$_SDFF_PP0_/D; 1 of 6832 endpoints miss
    fail hold/shift/TT: -0.085887 ns ...
    fail hold/shift/FF: -0.079759 ns ...

This is the returned toggle of the new crossing, from the ``ring_clk`` side into its synchronizer on the ``clk``
side, timed in shift mode now that shift mode carries no clock-to-clock exception: with both clocks in phase the
``clk`` tree is about 175 ps later than the ``ring_clk`` tree at SS. With ``scan_en`` high the synchronizer takes SI,
so its D pin is unused in shift mode. The shift constraints now cut hold on the crossings' own ``ring_clk``-to-``clk``
paths only, named by their ``ring_clk`` launch registers, and leave every other path between the clocks, the chains'
lockup-latch hand-offs among them, with setup and hold. ``record`` also failed, on figures that the new RTL moves
(12 excepted endpoints against 18, 7 exceptions against 5, 34,181 synthesized cells against 33,487).

The second full sign-off (``signoff run signoff/nse_partition.toml -j 3 --record --out build/signoff/partition-full``,
on the same final database with the shift constraints above) ended ``SIGNOFF PASS nse_partition: 29 passed; not
applicable: frozen, antenna, levels, faults, record``. Its figures (``runs/signoff.csv``): setup +9.5 ps at SS (both
modes met at every corner, shift +4.0 ns), hold +23.1, +15.8 and +5.5 ps at SS, TT and FF in both modes, 13,820 timed
endpoints with 8 exceptions over 13 endpoints, 35,514 placed cells (34,181 synthesized), 4,659.0 um2 of cells at
65.6% utilization, 199,790 um of wire, 0 DRC violations, power 59.9 mW, static IR drop 0.437% (3.06 mV), ``clk``
insertion 246.5 ps at SS, clock skew 55.7 ps, port skew 17.4 ps, clock slew 22.2 ps.
