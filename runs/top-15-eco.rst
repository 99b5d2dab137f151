Run top-15: routed repair of the top in place, its final database and its first full sign-off on this floorplan
===============================================================================================================

Commits e4dcd2e and dbb7c3e (flow), ``make top-eco TOP_CORES=6``, ``make top-final TOP_CORES=8`` and
``make top-signoff TOP_SIGNOFF_JOBS=6`` on the routed top of run ``top-14`` (views of the partition of run
``partition-18``, signed off again as run ``partition-22``). The saturating revision's top is the same layout with that
revision's partition merged (``make top-sat-final``) and signed off with its own configuration (run ``top-sat-01``).

What the stage does
-------------------

The routed repair no longer repairs with new cells and a wide reroute (runs ``top-10`` and ``top-11`` never converged).
It works in steps that keep the routed wires:

1. ``eco_clock.tcl``: the tap leaves (85 leaves whose sinks are at least half tap registers) came out of routing up to
   30 ps after the mean arrival, because each carries a chain of BUFx2 delay buffers sized on placement estimates. The
   step takes the last buffer of a leaf's chain out, one a leaf and round, until the leaf's registers meet 20 ps of input
   hold at SS, TT and FF in one session (sign-off's one-corner sessions read the tap inputs 12 ps worse on the routed top
   of run ``top-14``), and hangs a leaf whose chain is gone one tree level up. A change is undone when another endpoint
   would fall under the goal and under where it stood (the SI pins of the next flop in a chain, in five leaves). Only the
   nets whose pins change are routed again, over the other wires.
2. ``eco_vt.tcl`` on the new extraction, with the flow constraints: the drivers of nets over the slew limit and the cells
   of paths under the 2 ps setup floor take their SLVT twins, then the cells of short paths their RVT twins; then the
   same on the shift constraints for the input paths. A twin has the outline and pins of its cell, so no wire moves.

Figures
-------

Clock step (``build/nse_top/eco/clock.log``)::

    eco clock: 85 tap leaves
    eco clock: round 1, 81 bypasses kept, 3 undone ... round 4, 8 bypasses kept, 5 undone; rounds 5 and 6 keep none
    eco clock: 177 delay buffers removed
    eco clock: 15 leaves hung one level up (above wire8039, clkbuf_5_5_0 to clkbuf_5_12_0)
    eco clock: 7 tap leaves left under the goal
    detailed route of the 30 changed nets: 399 / 75 / 74 / 0 violations (about 65 minutes, most of it in
    the router's full-design passes)

Swap steps (``flow.log``, ``shift.log``; estimates of the repair session, which loads SS, TT and FF together)::

    vt: routed, slow, setup -28.3 ps (4 endpoints under 0), hold -21.8 ps (12 endpoints under 0)
    vt: slew pass 1, 479 pins over the limit, 350 drivers; 26 drivers kept
    vt: setup pass 1, 5 endpoints under 2.0 ps, worst setup -28.27 ps; 32 cells kept
    vt: 26 slew drivers and 32 setup path cells swapped to SLVT
    vt: 36 data cells and 27 clock cells swapped to RVT
    vt: swapped, slow, setup 25.2 ps, hold -0.0 ps (1 endpoint); fast, hold -0.8 ps (1 endpoint)
    shift pass: 90 data cells to RVT, hold -26.9 ps at SS on 13 tap inputs; 402 slew pins

The stage took 5,113 s, the finish 359 s.

Sign-off of the final database (``build/signoff/top-full``, one corner a session)::

    SIGNOFF FAIL nse_top (not signed off): 24 passed; failed: clocks, goals, record; open: ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults
    (goals: only the pending row of the die-area goal, which now passes at 121,130 um2; record: the figures moved
    from run top-06, such as die area 121,130 against 129,840 um2 and wire length 698,400 against 619,740 um,
    and were recorded afresh in runs/signoff.csv by a --record run of size, placement, routing, slack and exceptions,
    build/signoff/top-record)

    hold     func   SS -19.6 ps   TT -10.0 ps   FF -14.5 ps   all at tap inputs (tap_data[707] to u_tap_y3/sym_data[67])
    hold     shift  SS -39.6 ps   TT -30.0 ps   FF -34.5 ps   the same tap inputs, whose shift budget is 0 ps
    setup    met at every corner in both modes (+25.2 ps at SS)
    drc, lvs, equiv, gatesim, levels: pass; ir 1.78% VDD and 1.79% VSS against 1.4%
    slew     402 pins over 320 ps at SS, 276 at TT, 231 at FF
    clocks   port skew 94.8 ps at SS against 45.5 ps (u_softbit_west/out_data[500] at 519.7 ps against a mean of
             424.9 ps; 279 of 1,756 port registers over); one clock pin at 149.1 ps against 60 ps at TT
             (u_softbit_middle/out_valid, alone at the die's south edge on a 98 um level-5 tree net)

The layout is in ``img/top-15-routed.png``.

Reading
-------

The ECO steps converge where the earlier routed repair did not: the clock step changes 30 nets, which route clean in
four passes, and the swaps move no wire. Setup is met. What is left has three causes, each in the tree or the floorplan
rather than in the routed repair:

* Tap input hold. The clock step met its goal on 78 of 85 tap leaves. Five leaves kept buffers because the next flop of
  their scan chain would have lost SI hold, and two lost their whole chain and still sit late. The remaining misses are
  on those leaves, 10 to 20 ps in ``func`` and 30 to 40 ps in ``shift``. The cure is in the tree stage: clock the tap
  leaves from the mean with the routed wire's delay and not placement's, and order the chains so that a tap flop is not
  followed by a flop of another leaf; or give each tap input one HB delay cell, which needs new cells and a route.
* Slew on the soft-bit bus. The 402 pins are the nets between the soft-bit stages: a 99 um net from a BUFx3 or INVx2 in
  the west bay or the middle channel is routed over 250 to 440 um, mostly on M2 and M3 (net6720: 440 um of wire,
  7.9 kOhm and 64 fF extracted, 740 ps of slew at SS), because all 513 flops of the middle stage sit in one column of
  the 12 um middle channel and their pins draw every bus net down there. SLVT drivers took 77 pins under the limit.
  The cure is the floorplan: a wider middle channel (the die has 2,876 um2 left under its goal) or the middle stage
  split over both channels next to it.
* Port skew. The first soft-bit stage is clocked up to 95 ps after the mean at SS. It was as late before this stage
  (up to 518 ps against a mean of 427 ps at SS on the routed top of run ``top-14``, read in a session of its own), so the
  tree stage's leaf delays put it there; whether the earlier tap leaves add to the 279 registers over was not read. It
  needs the same tree-stage fix as the tap inputs.

The saturating revision's top (run top-sat-01)
----------------------------------------------

``make top-sat-final`` merged the revision's partition into the final GDS of this run (168 cells equal to the revision's
own GDS, 8 copies placed), and ``make top-sat-signoff TOP_SIGNOFF_JOBS=4`` signed it off with its own configuration
(``build/signoff/top-sat-full``, 5,006 s at 4 jobs beside the base run)::

    SIGNOFF FAIL nse_top_sat (not signed off): 25 passed; failed: ir, slack, clocks, electrical, rebuilt, record;
    not applicable: frozen, antenna, faults

Its bench (the twelve top-level runs with ``+revision=saturating``, the ``saturate`` run in place of ``long``),
coverage, mutants, equivalence, gate simulation, DRC, LVS and ``levels`` (against the revision's partition run
``partition-23``) pass. Slack, slew, clocks and IR fail on the same items and by the same figures as the base top
(IR 1.7814% and 1.7924%). ``rebuilt`` failed because the run started before ``views/sat`` was committed; run alone
afterwards it passes 6 of 6. ``record`` failed for want of a row of ``nse_top_sat`` in ``runs/signoff.csv``, which a
``--record`` run of the checks that give the figures then wrote (``build/signoff/top-sat-record``).
