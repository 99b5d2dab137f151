Run partition-30: the partition built again on a new machine
============================================================

The build folder was empty at the start of the session, so the partition was built again from synthesis with
``make partition-final PARTITION_CORES=8`` at commit 336c689, whose partition flow, constraints and RTL are those of
commit 83cab36 (run ``partition-24``). ``make partition-views`` then wrote the abstract and the three Liberty views,
and the full sign-off ran with ``signoff run signoff/nse_partition.toml -j 3 --record --out
build/signoff/partition-full``. The reset control of commit 4915b7a is outside the partition and changes only the
bench that the sign-off runs around it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (partition-24)
     - Time (this run)
     - Result
   * - synthesis
     - 273 s
     - 94 s
     - 34,189 cells, 6,102.5 um2, as before
   * - floorplan, placement, clock tree
     - 1,004 s
     - 538 s
     -
   * - routing
     - 6,229 s
     - 2,748 s
     - 11,261 / 1,792 / 1,385 / 84 / 31 / 31 / 0 violations
   * - routed repair
     - 8,024 s
     - 4,377 s
     - 414 cells added, 36 resized or moved, as before
   * - routed touch-up
     - about 4,200 s
     - 3,373 s
     - 55 cells added, 9 resized
   * - routed DRC repair
     - 1,247 s
     - 907 s
     - 0 violations
   * - hold, finish
     - 283 s
     - 190 s
     - no swap: hold +5.47 ps, setup +9.51 ps (flow constraints)

The whole build took 12,227 s at 8 threads, 3.4 hours. Every figure that the stage logs print equals run
``partition-24``'s, and the four views that ``make partition-views`` wrote (``nse_partition.lef`` and the SS, TT and
FF Liberty) are byte for byte those committed under ``views/partition``, so the top's layout, which reads the
committed views, stands on this partition. The record of ``partition-24`` gives the route's violations as ending
31 / 31 / 31 / 0; this run's log ends 31 / 31 / 0.

Sign-off
--------

The full sign-off (about 3,550 s at 3 jobs, ``--record``) ended::

    SIGNOFF PASS nse_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the figures of run ``partition-26``: setup +9.5 ps at SS, hold +5.5 ps at FF, IR drop 0.437% on VDD and 0.434%
on VSS, ``rebuilt`` 4 of 4 (the committed views). The bench now includes the reset control of commit 4915b7a and the
sweeps and checks added since, and passes 16 of 16 items. Mutants: 96.7% of the draw over all modules and 85.0% in
control logic caught by the bench; one survivor, 100 (control), ``g_lane[0].u_bin_engine.rst`` stuck at 0 as the
condition of ``if (rst)`` in the logic of ``g_lane[2].u_bin_engine.valid_b2``, which has no test of its own yet.
