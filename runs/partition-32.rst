Run partition-32: the partition built again at commit 68a00e8
==============================================================

The build folder was empty, so ``make partition-final PARTITION_CORES=8`` built the partition from synthesis at commit
68a00e8 (partition flow, constraints and RTL of commit 83cab36, as in runs ``partition-24`` and ``partition-30``),
``make partition-views PARTITION_CORES=2`` wrote its views, and the full sign-off ran with
``signoff run signoff/nse_partition.toml -j 3 --out build/signoff/partition-full`` (without ``--record``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 85 s
     - 34,181 cells in the sign-off's count
   * - floorplan, placement, clock tree
     - 334 s
     -
   * - routing
     - 2,008 s
     - 11,261 / 1,792 / 1,385 / 84 / 31 / 31 / 0 violations, as in run ``partition-30``
   * - routed repair, touch-up, DRC repair
     - 3,606 s, 2,723 s, 939 s
     -
   * - hold, finish
     - 188 s
     -

The whole build took 9,884 s (2.75 h) at 8 threads. The four views (``nse_partition.lef`` and the SS, TT and FF
Liberty) are byte for byte those committed under ``views/partition`` (``cmp``).

Sign-off (2,657 s at 3 jobs)::

    SIGNOFF PASS nse_partition: 30 passed; not applicable: frozen, antenna, levels, faults

Figures (``report.json``): setup +9.513 ps, hold +5.469 ps, 4,659.0 um2 of cells, 199,790 um of wire, 59.89 mW,
13,820 timed endpoints, 13 excepted; each equal to the row of ``runs/signoff.csv``, so the record was not written again.
