Run top-18: the top laid out again on the new crossing
=======================================================

``make top-final TOP_CORES=8`` at commit 0b22e32 (the top's flow of 28c304e and the shift constraints of 0b22e32), on
the partition views of run ``partition-24`` as committed under ``views/partition``. The top's synthesis of the RTL of
commit 197aa90 was kept from the session before (its stamp unchanged); every later stage ran, from the netlist
database on. Then ``make handoff`` (run ``handoff-04``), ``make top-signoff`` and ``make top-sat-final
top-sat-signoff`` with the saturating partition of run ``partition-25-sat``. The figures are the stage logs' and the
sign-off's own.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan
     - about 1 minute
     - the floorplan of run ``top-16`` (die 440.262 x 275.130 um), on the new partition abstract (same outline and pins)
   * - placement
     - about 7 minutes
     - global placement 354 s
   * - clock tree
     - 337 s
     - after repair, flow constraints on estimates: setup +4.79 ps, hold +2.24 ps (2,251 hold buffers, 1,192 slew
       buffers after the stitch)
   * - routing
     - 4,798 s
     - global route 686,794 um in 298 s; detailed route 9,426 / 961 / 678 / 3 / 0 violations in 74 minutes
   * - routed repair
     - 252 s
     - swaps only (the clock and hold steps are out of the default flow): 11 slew drivers to SLVT and 207 cells to RVT
       on the flow constraints, 417 cells to RVT on the shift constraints
   * - finish
     - 326 s
     - final database, netlist and merged GDS

The routed repair's own estimate (its extraction, flow constraints with the tap inputs' margin left out): after the
swaps on the flow constraints setup +31.1 ps at SS and hold -10.1 ps at FF (52 endpoints under 0), with 87 pins over
the slew limit that no SLVT driver could clear; on the shift constraints hold -25.0 ps at SS (115 endpoints), all at
tap inputs, whose hold budget in shift mode is 0 ns.

Layout picture of the final top: ``runs/img/top-18-final.png`` (the cells; the same floorplan as run ``top-16``).

Sign-off
--------

``make top-signoff TOP_SIGNOFF_JOBS=6`` (``build/signoff/top-full``, 4,418 s, most of it DRC on 252 of the die's
1,260 windows) ended::

    SIGNOFF FAIL nse_top (not signed off): 26 passed; failed: clocks, record; open: ir, slack, electrical;
    not applicable: frozen, antenna, faults

Passed among others: ``rebuilt`` (6 of 6 against the views of run ``handoff-04``), DRC, LVS, routing, equivalence,
gate simulation, crossings and setup: +31.1 ps at SS in func, met at every corner in both modes. Hold in func is met
at every corner (+6.7, +6.4 and +1.3 ps at SS, TT and FF). The misses:

- ``slack``, hold in shift, the listed worst paths all at tap inputs, which have 0 ns of hold budget there: -10.1 ps at SS (17 of 13,409
  endpoints), -13.6 ps at TT (60), -18.7 ps at FF (175; ``tap_data[239]`` to ``u_tap_x2/sym_data[39]``).
- ``electrical``, slew in both modes: 87, 57 and 62 pins over 320 ps at SS, TT and FF, worst
  ``u_fit_engine/u_divider/quotient_bits[1]$_SDFFE_PP0P_/SE`` at 446.3 ps at SS and 462.9 ps at FF.
- ``ir``: static drop 1.775% on VDD (12.4 mV over ``u_part_y1``) and 1.783% on VSS, against 1.4%.
- ``clocks``: port skew 47.2 ps at FF in func against 45.45 ps, 39 of 1,756 port registers, worst
  ``u_softbit_west/out_data[501]$_DFF_P_`` at 322.3 ps against a mean of 275.2 ps. It passed in run ``top-16``.
- ``record``: the run was made without ``--record``, and its figures differ from those of run ``top-16`` in
  ``runs/signoff.csv`` (cell area 5,219 against 5,328 um2, 614 excepted endpoints against 1,116, 13 exceptions
  against 12, setup +31.1 against +5.6 ps).

Figures of the run (its ``report.json``): 37,243 placed cells (26,527 synthesized) with 5,219.0 um2 of cell area,
die 440.262 x 275.130 um (121,129 um2), 627,847 um of wire, 0 router and DRC violations, power 504.7 mW, ``clk``
insertion 425.2 ps at SS, clock skew 164.2 ps, clock slew 26.8 ps, 27,884 timed endpoints with 13 exceptions over 614
endpoints.

The shift constraints' new exception (hold cut from the crossings' ``ring_clk`` registers into ``clk``) leaves the
top's ``ring_clk``-to-``clk`` lockup-latch hand-offs timed. The sign-off's reports list the five worst paths of each
corner, and all of them start at tap inputs; the full list of failing endpoints was not read, so whether a hand-off
is among them is not known from this run.

Saturating revision
-------------------

``make top-sat-final`` merged the saturating partition of run ``partition-25-sat`` into the base top's GDS, after
``top-sat-abstract-check``, which now leaves the threshold-voltage implant obstructions out (commit 14ad9e8).
``make top-sat-signoff TOP_SIGNOFF_JOBS=4`` (``build/signoff/top-sat-full``) ended::

    SIGNOFF FAIL nse_top_sat (not signed off): 23 passed; failed: macros, power, ir, clocks, levels, record;
    open: slack, electrical; not applicable: frozen, antenna, faults

- ``slack``, ``electrical`` and ``clocks``: the figures of the base revision above.
- ``macros``: the revision's partition abstract has obstructions on RVTN and RVTP, which the base's abstract, with
  which the top was laid out, lacks, since the base of run ``partition-24`` holds no RVT cell. Sign-off compares every
  layer; the project's abstract check compares pins, size and metal only.
- ``power``, ``ir`` and ``levels`` stopped with an error (``there is no file
  build/signoff/partition-sat-full/report.json``): a second run of the saturating partition's sign-off, with
  ``--record`` and into the same folder, was started while this run was under way and emptied that folder. These
  three checks were not judged, and the run must be repeated.
- ``record``: as for the base, and ``power_mw`` was not measured.
- ``mutants`` passed with three survivors noted (a ring node's ``write_allowed`` stuck at 0, the clear crossing's
  returned-toggle synchronizer stage stuck at 0, and the crossing reset inverted at the clear crossing's
  ``toggle_seen``), which were not examined in this session.
