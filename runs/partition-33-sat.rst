Run partition-33-sat: the saturating revision on the partition of run partition-32
===================================================================================

``make partition-eco-sat SAT_CORES=6`` at commit 68a00e8 on the final database of run ``partition-32`` (3,228 s), then
``make handoff-sat-views HANDOFF_THREADS=2`` and ``signoff run signoff/nse_partition_sat.toml -j 6 --record
--out build/signoff/partition-sat-full``.

The ECO
-------

The plan proved 4,213 of 4,213 equalities in its fourth round. The patch adds 192 cells (41 flops), removes 21 and
reconnects 407 base pins; with its repair the patch round added 223 cells (at most 300). The round's route went
7,714 / 921 / 635 / 88 / 30 / 29 / 29 / 0 violations. Swaps after it: 1 cell to SLVT for setup; in the hold round one
slew driver to SLVT and 5 data cells to RVT; one capturing register to RVT
(``g_lane[2].u_bin_engine/overflow_b2``, hold at its scan input -0.53 to +2.01 ps); 2 cells to SLVT for setup again.
The endpoint check after the finish proves all 4,741 endpoints. ``make partition-sat-timing`` (func, extracted):
setup +10.57 ps at SS, hold +13.16 ps at SS and +2.01 ps at FF.

Sign-off
--------

The pending row for slew at SS was removed before this run, because a first sign-off of the same database failed only
on it: nothing failed under it (``pending/slew/*/SS: nothing fails under the pending row``). The run's verdict and
figures are given in ``runs/top-sat-04.rst``, with the saturating top that merges this partition.
