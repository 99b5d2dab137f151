Run partition-27-sat: the saturating revision again, with the patch's module instances
=====================================================================================

Commit 5e75f39, ``make partition-eco-sat SAT_CORES=6`` on the final database of run ``partition-24``, then
``make handoff-sat-views HANDOFF_THREADS=2`` and ``signoff run signoff/nse_partition_sat.toml -j 4 --record``. The
figures are the stage logs' and the sign-off's own.

Cause and change
----------------

Run ``partition-25-sat`` failed sign-off on slew at one scan-enable net that the flow's timing had read as clean: the
base database keeps the synthesized module hierarchy, and the patch created ``u_clear_crossing/*`` cells under a module
instance that the base lacks, so no timing session read their parasitics. The patch (``eco_sat_apply.tcl``) now
creates the missing module instances along each new cell's name, each with an empty module of its own::

    eco-sat: patch applied, 322 nets touched, 3 module instances created

Patch and route
---------------

The plan proved 4,225 of 4,225 equalities in its fourth round, as before, and the patch adds 191 cells (41 flops),
removes 21 and reconnects 407 base pins. The patch round added 222 cells in all (at most 300) and its route went
7,510 / 886 / 633 / 71 / 34 / 35 / 20 / 20 / 0 violations.

.. list-table::
   :header-rows: 1

   * - Step
     - Swaps
     - Worst setup / hold after it (ps, flow constraints)
   * - patch round
     - none
     - -6.49 / -10.82
   * - setup (SLVT)
     - ``g_lane[2].u_bin_engine/_1888_``
     - +10.28 / -10.82
   * - hold round (``eco_hold.sh``)
     - slew pass: ``place3166`` to SLVT (59 pins over before, 2 after); 5 data cells to RVT
     - +10.28 / -0.57
   * - capturing register (RVT)
     - ``g_lane[2].u_bin_engine/overflow_b2``
     - -17.85 / +1.89
   * - setup again (SLVT)
     - ``g_lane[2].u_bin_engine/_1887_``, ``sat_eco_54``
     - +10.28 / +1.89

In run ``partition-25-sat`` the hold round's slew pass saw no pin over the limit on this net; it now reads 59 before
its swap. The endpoint check after the finish proves all 4,741 endpoints. ``make partition-sat-timing``, extracted,
func: setup +10.28 ps at SS and +227.11 ps at FF, hold +13.84 ps at SS and +1.89 ps at FF.

The revision's abstract (``make handoff-sat-views``) leaves out six implant layers (LVTN to SLVTP), as the base's
leaves out four, and ``top-sat-abstract-check`` finds it equal to the base's.

Sign-off
--------

::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_clear_crossing/u_seen_sync/stage1$_SDFF_PP0_/SE 0.3207 ns (at most 0.32),
        u_gate_p1/u_icg/SE 0.3201 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``partition-25-sat``
     - This run
   * - slew pins over 320 ps at SS
     - 47, worst 348.7 ps
     - 2, worst 320.7 ps
   * - setup at SS (flow, extracted)
     - +10.57 ps
     - +10.28 ps
   * - hold at FF (flow, extracted)
     - +2.01 ps
     - +1.89 ps
   * - cells added
     - 223
     - 222

The two pins left over lie on the same net, and the driver has no larger twin of its outline, so they need a larger
driver or a split net with a routed change, which the revision's flow does not make; they stand in ``signoff/pending``.
