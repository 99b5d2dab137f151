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

A first full run of this database failed only on the pending row for slew at SS, under which nothing failed any longer
(``pending/slew/*/SS: nothing fails under the pending row``); it was stopped, the row removed, and the run made again
with ``--record`` (1,720 s at 6 jobs)::

    SIGNOFF PASS nse_partition_sat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +10.57 ps at SS, hold +13.16 / +8.73 / +2.01 ps at SS / TT / FF in both modes, no slew pin over 320 ps,
4,687.75 um2 of cells, 202,260 um of wire, 59.95 mW, 223 ECO cells; written to ``runs/signoff.csv``. The mutants check
passes (96.7% of all, 85.0% of control mutants); survivor 102 (``rtl/sat/nse_bin_engine.sv:84``, lane 0's reset
stuck at 0 in the logic of lane 2's ``valid_b2``) has no test that kills it.
