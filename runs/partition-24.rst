Run partition-24: the partition laid out again with the new crossing
=====================================================================

Commit 197aa90 (RTL, crossing exceptions in func mode in both directions, the flow's ``scan_out`` against
``ring_clk``), ``make partition-final PARTITION_CORES=8`` from an empty build folder, started at the beginning of the
session. The machine's build folder was empty, so every stage ran from synthesis. The run had finished its routed
touch-up and started its hold stage when this record was written, so it has no final database, no views and no
sign-off. The figures below are
the stage logs' own.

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

The hold stage had started when this record was written. Neither net of the two shorts lies beside a change of the touch-up, so it kept their wires, and its router cannot move them. The next
run should take out the wires of the nets that the stage's input database reports in violation as well; that is not
written or tried yet.

Not done
--------

The finish, the views, the full sign-off and the saturating revision's ECO on this base did not run in the session,
and the hold stage's result was not read. The partition's last sign-off (runs ``partition-22`` and ``partition-23``) is of the RTL
before commit 197aa90.
