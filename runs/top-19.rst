Run top-19: the top laid out again with a fanout cap, a larger tap hold margin and the partitions' crossing cut
===============================================================================================================

``make top-final TOP_CORES=7`` at commit 2d81bfc, every stage from synthesis, on the partition views of run
``partition-24`` with the abstract's implant obstructions left out (commit a9f4fc2); the routed repair read the TT
view released at commit ce55014, whose figures equal the one before. Then ``make handoff`` (run ``handoff-05``),
``signoff run signoff/nse_top.toml -j 6 --record`` and ``signoff run signoff/nse_top_sat.toml -j 6 --record`` with
the saturating partition of run ``partition-27-sat``. The figures are the stage logs' and the sign-off's own.

Causes and changes
------------------

Run ``top-18`` missed hold in shift at the tap inputs (-10.1 / -13.6 / -18.7 ps at SS / TT / FF) and slew on 87 pins
at SS (446.3 ps, scan-enable pins of the fit engine's divider). Three changes went in:

- The flow's constraints cap every net at 32 loads (``set_max_fanout``, flow only). The slew misses of run ``top-17``
  sat on nets of 65 and 72 loads that repair had left on one buffer, sized on estimated wires, and those of run
  ``top-18`` on the scan-enable pins of the fit engine's divider.
- The tree stage repairs the tap inputs' hold to 45 ps below their budget (``TOP_TAP_HOLD_MARGIN``, 20 before), since
  the routed tap leaves are clocked later than the tree stage estimates and 20 ps left -18.7 ps at FF.
- The shift constraints cut hold from the partitions' own crossing registers into ``clk`` as well, as the partition's
  shift constraints do. The top's sign-off reads the partitions as views and finds none of them; flat timing does.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - about 7 minutes
     - the floorplan of run ``top-16`` (die 440.262 x 275.130 um); placement repair inserted 262 buffers on 128 nets
   * - clock tree
     - 334 s
     - flow constraints on estimates after repair: setup +7.38 ps, hold -2.99 ps (the tap inputs counted 45 ps below
       their budget); 3,255 hold buffers (2,251 in run ``top-18``), 1,201 slew buffers on 550 nets
   * - routing
     - 4,791 s
     - global route 690,948 um; detailed route 8,981 / 1,103 / 584 / 2 / 0 violations
   * - routed repair
     - 253 s
     - swaps only: 3 slew drivers to SLVT, 26 cells to RVT on the flow constraints, none on the shift constraints
   * - finish
     - 344 s
     - final database, netlist and merged GDS

The routed repair's own estimate after the swaps, flow constraints (the tap, soft-bit and ring inputs at shift mode's
0 ps of hold budget): setup +6.9 ps at SS, hold +11.5 / +5.2 / -2.3 ps at SS / TT / FF (2 endpoints under 0, both
at ``ring_in_data`` inputs), and 4 pins over the slew limit that no SLVT driver clears.

Layout picture of the final top: ``runs/img/top-19-final.png``.

Sign-off
--------

``signoff run signoff/nse_top.toml -j 6 --record --out build/signoff/top-full`` (4,050 s, most of it DRC) ended::

    SIGNOFF FAIL nse_top (not signed off): 26 passed; failed: slack, clocks, electrical, record; open: ir;
    not applicable: frozen, antenna, faults

Passed among others: ``rebuilt`` (6 of 6 against the views of run ``handoff-05``), DRC, LVS, routing, equivalence,
gate simulation, crossings, macros and setup. The four failed checks failed on pending rows of run ``top-18`` under
which nothing fails now (hold in shift at SS, slew at FF, port skew at FF, and the record row); with the rows brought
to this run, ``signoff run --only electrical,slack,clocks --out build/signoff/top-pending`` reads ``electrical`` and
``slack`` open and ``clocks`` passing (16 of 16). The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``top-18``
     - This run
   * - setup at SS (func)
     - +31.1 ps
     - +6.9 ps
   * - hold, func, SS / TT / FF
     - +6.7 / +6.4 / +1.3 ps
     - +11.5 / +5.2 / +2.4 ps
   * - hold, shift, SS / TT / FF
     - -10.1 / -13.6 / -18.7 ps (17 / 60 / 175 endpoints)
     - +11.5 / -1.4 / -11.0 ps (0 / 2 / 54 endpoints)
   * - slew pins over 320 ps, SS / TT / FF
     - 87 / 57 / 62, worst 446.3 ps
     - 4 / 2 / 0, worst 394.5 ps
   * - port skew at FF (func)
     - 47.2 ps against 45.45 ps
     - passes
   * - IR drop, VDD / VSS
     - 1.775% / 1.783%
     - 1.775% / 1.783%

The ten worst shift hold paths that sign-off lists at FF all start at input ports (``ring_in_data[1]`` at -11.0 ps,
then ``ring_in_data``, ``tap_data`` and ``softbit_in_data`` bits), whose hold budget in shift mode is 0 ns; the full
list of 54 endpoints was not read. The routed repair read -2.3 ps at FF in its own session, which times the three
corners from one reference register, where sign-off times one corner a session from its own. The four slew pins are
the inputs of wire repeaters on ``softbit_west_data[166]``, ``[187]`` and two more bits: INVx2 drivers of the west
stage at x = 29 um each reach one repeater at x = 119 um, 45 um to the north. Setup fell from +31.1 to +6.9 ps, on the
fit engine's path from ``divide_index[1]`` into the divider's ``numerator[62]``; why it lost 24 ps was not examined.

Figures of the run (``report.json``): 39,007 placed cells (26,527 synthesized), 5,356.3 um2 of cell area, 630,655 um
of wire, power 506.0 mW, 27,884 timed endpoints with 13 exceptions over 614 endpoints.

Saturating revision
-------------------

``make top-sat-final`` merged the saturating partition of run ``partition-27-sat`` into the base top's GDS, after
``top-sat-abstract-check`` found the two abstracts equal (both keep routing and cut layer obstructions only).
``signoff run signoff/nse_top_sat.toml -j 6 --record --out build/signoff/top-sat-full`` (about 3,300 s) ended::

    SIGNOFF OPEN nse_top_sat (not signed off): 26 passed; open: ir, slack, electrical, levels;
    not applicable: frozen, antenna, faults, record

``macros``, which failed in run ``top-18`` on the RVTN and RVTP obstructions of the revision's abstract, passes, and
so do ``power`` and DRC. Hold in shift and slew read the base revision's figures; IR drop reads 1.777% on VDD and
1.785% on VSS (the base: 1.775% and 1.783%); ``levels`` is open because the revision's partition is
(``SIGNOFF OPEN``, run ``partition-27-sat``). Power 506.5 mW.

Own checks (run checks-08)
--------------------------

``make check-all CHECKS_THREADS=3`` on the final databases of runs ``partition-24`` and ``top-19``: scan flush 22 of 22;
flat timing 24 pass and 4 miss. Hold inside the partition copies in shift mode, which failed at -35.9 / -51.9 ps in
run ``checks-07``, now passes (+38.0 ps at SS, +12.9 ps at FF), since the flat check reads the new shift constraints.
The misses are one tap-to-partition path at FF, -3.8 ps in both modes (``u_tap_y1/sym_data[23]`` to
``u_part_y1/symbol_p0[63]``; -5.2 ps in run ``checks-07``), which the top's sign-off on the partition views reads as
met. Targets: 7 pass; the misses are the partition's starting utilization (52.18%), port skew (51.3 / 51.2 ps at
``u_part_y1/drain_sum[39]`` against 30 ps), and IR (partition 1.180% / 1.138%, top 1.488% / 1.415%, totals 2.668% /
2.553%).

Feed pitch, trial
-----------------

To see how much of the IR miss the chip's feed sets, the sign-off's ``ir`` check alone ran on this top with the M8
rows at a 25 um pitch in place of 35 um (11 rows, 891 points a net, written by ``flow/nse_top/power_sources.tcl``
with ``TOP_FEED_PITCH=25`` into a copy of the configuration outside the repository): 1.494% on VDD and 1.482% on VSS,
worst again over ``u_part_y1`` and ``u_part_y0`` at y = 213.3 um, against 1.775% and 1.783% at 35 um. One of those
rows runs at y = 212.5 um, about through the north partitions' centre row, where the analysis draws their current,
so the figure flatters the denser feed; even so it stays over 1.4%, so the lever is the top's own grid over the
partitions, not the feed alone. The configuration was not changed.

Hold-buffer step, trial
-----------------------

The routed repair's last step (``eco_hold.tcl``, out of the default flow since run ``top-17``) was tried on this top's
swapped database, reading the stage's inputs from the build and writing outside it (3 threads, commit 2d81bfc). Its own
session, on the flow constraints with the inputs at shift mode's 0 ps budget, read::

    eco hold: routed, fast, setup 189.4 ps (0 endpoints under 0), hold -13.9 ps (39 endpoints under 0)
    eco hold: 0 nets split and 4 drivers resized for slew, 0 pins over the limit left
    eco hold: 126 hold buffers inserted: 121 HB1xp67_ASAP7_75t_R, 5 HB2xp67_ASAP7_75t_R
    eco hold: inserted, new nets without wires, fast, setup 189.4 ps (0 endpoints under 0), hold 2.4 ps (0 endpoints under 0)

The four resized drivers are the INVx2 cells of the four slew pins above (to INVx3 to INVx5), and setup stayed at
+6.9 ps at SS. The route of the 260 changed nets went 445 and 88 violations in its first two passes and then stopped
at DRT-1231 on ``u_drain_combiner/count_sum[16]$_DFFE_PP_/SI``, a pin of a net that the step did not change, as in run
``top-17``; the step took out that net's wires and began the route again, which had not ended when this record was
written, so the trial gave no database and its last violations were not read. The default flow keeps the step out.
