Run top-21: the top built again at commit 68a00e8, and the cause of the port-register skew at FF
===============================================================================================

``make top-eco TOP_CORES=7`` from an empty build folder on the committed partition views, then
``make top-final TOP_CORES=4`` on the partition of run ``partition-32``, at commit 68a00e8 (top flow of bc1ec96, RTL of
4915b7a, as run ``top-20``). The full sign-off ran with ``signoff run signoff/nse_top.toml -j 6 --out
build/signoff/top-full`` once the partition's sign-off had written its report, and ``--only rebuilt`` again after
``make handoff`` (run ``handoff-07``) had written the views that the first run's ``rebuilt`` found missing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 213 s
     - as in run ``top-20``
   * - routing
     - 3,007 s
     - 9,154 / 1,021 / 537 / 22 / 0 violations, as in run ``top-20``
   * - routed repair
     - 181 s
     - 3 slew drivers to SLVT, 7 data cells to RVT; setup +18.5 ps at SS, hold +2.5 ps at FF, as in run ``top-20``
   * - finish
     - 233 s
     -

The base hand-off views written from this top (``views/base``: LEF, Liberty at SS, TT and FF, SDC of both modes) are
byte for byte those of run ``handoff-06``, written from run ``top-20``; the layout picture of run ``top-20``
(``runs/img/top-20-final.png``) is therefore this layout's too.

Port-register skew at FF
------------------------

Sign-off reads 47.9 ps against 45.45 ps at FF: ``u_softbit_west/out_data[508]`` at 322.6 ps against a mean of
274.7 ps, 49 of 1,756 port registers over, all of them in the first soft-bit stage. An analysis session on the routed
repair's database with its extracted wires (``clock_arrival::measure`` of the sign-off's SDC procedures, one corner
loaded at a time) gives the same mean and the same 49 registers, and their clock paths:

* the 49 hang on the six leaf buffers ``clkbuf_leaf_110_clk_regs`` to ``clkbuf_leaf_115_clk_regs`` at the stage's
  north end (x = 28 um, y = 252 to 272 um);
* those six and four more leaves (``clkbuf_leaf_99`` to ``_102``, y = 205 to 218 um) are driven by one long-wire
  repeater of the tree, ``wire8757`` (BUFx16f, at (60.5, 152.3) um in the strip), over up to 150 um of wire;
* the far leaf's input sees 58 ps of wire delay and 175 ps of slew at SS, 59 ps and 177 ps at FF: the wire's delay
  does not scale with the corner, since the kit has one RC set;
* the tree stage balances the leaves at SS. These six are the latest there (+24.7 to +26.2 ps against the mean), so
  they set the target, and the other leaves get chains of BUFx2 delay cells whose delay shrinks at FF. At FF the six
  lie +46.3 to +47.8 ps after the mean, and the four nearer leaves of the same repeater +34.4 to +39.0 ps.

A repeater beside the far leaves, or a balance that also holds at FF, changes the tree and so the whole top's layout;
neither was made in this run. The item stays in ``signoff/pending`` for both revisions with this cause.

Sign-off
--------

The full run (2,771 s at 6 jobs) ended::

    SIGNOFF FAIL nse_top (not signed off): 26 passed; failed: rebuilt, record; open: ir, clocks, electrical;
    not applicable: frozen, antenna, faults

* ``rebuilt`` found no ``build/handoff/base`` yet: ``make handoff`` (run ``handoff-07``) ran beside this run. Run
  again alone once it had written the folder, ``signoff run signoff/nse_top.toml --only rebuilt --out
  build/signoff/top-rebuilt`` passes 6 of 6.
* ``record`` failed on one figure that ``runs/signoff.csv`` lacked, ``power_mw`` (run ``top-20`` ended its power
  check in an error). ``signoff run signoff/nse_top.toml -j 3 --only power --record --out build/signoff/top-power``
  wrote it: 505.68 mW. Every other figure lay within its bound.
* Open, each on its pending row: slew at SS on one pin (342.3 ps at ``input34/A``, the input buffer of
  ``ring_in_data[2]``), port-register skew at FF (47.9 ps against 45.45 ps, cause above), IR drop 1.7746% VDD and
  1.783% VSS against 1.4% (as in run ``top-19`` on the same grid).
* Passed, among the 26: DRC, LVS, crossings (8 of 8, with the entry of the reset-request synchronizer), power, levels
  (the partition's run ``partition-32``), slack (setup +28.2 ps at SS; hold func +17.0 / +10.4 / +2.5 ps and shift
  +17.0 / +10.4 / +0.5 ps at SS / TT / FF), bench, gatesim and mutants. Mutant survivor 98
  (``rtl/nse_reset_ctrl.sv:80``, ``~test_mode`` stuck at 1 in the logic of ``u_reset_ctrl.cross_reset``) has no test
  that kills it.

Figures (``report.json``): 26,588 synthesized cells, 5,397.2 um2 of cell area, 638,330 um of wire, 505.68 mW,
27,892 timed endpoints, 13 exceptions over 617 endpoints.
