Run top-sat-04: the saturating top on the layout of run top-21
==============================================================

``make top-sat-final`` at commit 68a00e8 merged the saturating partition of run ``partition-33-sat`` into the GDS of
run ``top-21``, after ``top-sat-abstract-check`` found the two partition abstracts equal::

    handoff gds: PASS nse_partition merged, 138 cells and 391119 shapes equal to the partition GDS, 8 copies placed

Timing checks
-------------

``signoff run signoff/nse_top_sat.toml -j 4 --only timing --record -v --out build/signoff/top-sat-timing`` (604 s)
timed the top's database with the revision's partition views (``make handoff-sat-views``) and renewed the timing
figures of ``runs/signoff.csv``::

    SIGNOFF FAIL nse_top_sat (not signed off): 5 passed; failed: slack, electrical; open: clocks; not applicable: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded before (run ``top-19`` layout)
     - This run
   * - setup at SS
     - +6.872 ps
     - +28.157 ps
   * - hold, worst (shift, FF)
     - -11.028 ps
     - +0.492 ps
   * - excepted endpoints
     - 614
     - 617
   * - timed endpoints
     - 27,884
     - 27,892

``slack`` and ``electrical`` failed only on pending rows under which nothing failed any longer (shift hold at TT and FF,
slew at TT); those rows were removed, and the slew row at SS brought to this run's one pin (342.3 ps at
``input34/A``). ``clocks`` is open on port-register skew at FF, 47.9 ps against 45.45 ps at
``u_softbit_west/out_data[508]``, 49 of 1,756 port registers over, as in the base top; the cause is given in
``runs/top-21.rst`` and the row in ``signoff/pending`` names it for both revisions.

Full sign-off
-------------

After the revision's partition had signed off (run ``partition-33-sat``), ``signoff run signoff/nse_top_sat.toml -j 9
--record --out build/signoff/top-sat-full`` (1,791 s) ended::

    SIGNOFF OPEN nse_top_sat (not signed off): 27 passed; open: ir, clocks, electrical;
    not applicable: frozen, antenna, faults, record

Open, each on its pending row: slew at SS on one pin (342.3 ps at ``input34/A``), port-register skew at FF (47.9 ps),
IR drop 1.7764% VDD and 1.7849% VSS against 1.4%. Passed among the 27: DRC, LVS, ``rebuilt`` (6 of 6 against
``views/sat`` of run ``handoff-07``), crossings, power (506.19 mW), ``levels`` (the partition's run
``partition-33-sat``), slack, gatesim and mutants. Mutant survivor 101 of this draw is the base top's survivor 98
(``rtl/nse_reset_ctrl.sv:80``, ``~test_mode`` stuck at 1 in the logic of ``u_reset_ctrl.cross_reset``) and has no
test that kills it. The run wrote every figure to ``runs/signoff.csv``: 26,588 synthesized cells, 5,397.2 um2 of
cell area, 638,330 um of wire, 506.19 mW.
