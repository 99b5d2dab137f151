Run partition-21: the saturating revision with its patch checked before routing
===============================================================================

Commits f72287b and f63f5e8 (flow), ``make partition-eco-sat SAT_CORES=8`` on the final database of the base partition, rebuilt by
the same commit with the same 156 swaps and netlist as the one signed off in run ``partition-19``; then
``signoff run signoff/nse_partition_sat.toml --record`` on the result (folder ``partition-sat-02``, 8 jobs) and, after
the change below, on the result without the clock swap (folder ``partition-sat-04``, 12 jobs).

Changes against run partition-20
--------------------------------

The patch is applied to an unrouted copy of the base and every endpoint is checked against the saturating synthesis
before the patch round routes it (``eco_sat_plan.sh``). Endpoints that the check refutes are built from the synthesis
in the next patch instead of being put right by a substitution. The patch reads a port's buffered net, not the port,
and the hold round that follows swaps the driver of any net over the slew limit to SLVT before it mends hold.

Figures
-------

::

    eco-sat: patch round 1, 0 endpoints kept out of substitution
    eco-sat: patch: 160 cells added (35 flops, 6 inverters), 25 removed, 385 base pins reconnected, 63 nets reused
    eco-sat: check: 4738 endpoints equal in simulation, 4733 of them proved, 5 refuted, 0 undecided
    eco-sat: patch round 2, 5 endpoints kept out of substitution
    eco-sat: patch: 171 cells added (35 flops, 6 inverters), 32 removed, 385 base pins reconnected, 76 nets reused
    eco-sat: check: 4738 endpoints equal in simulation, 4738 of them proved, 0 refuted, 0 undecided
    hold: 216 cells added, 0 resized or moved (0 moved), 32 removed
    hold: 2112 cells at or beside a change, wires of 2733 of 3084 nets taken out
    detailed route: 7,009 / 888 / 652 / 91 / 9 / 9 / 0 violations
    hold: worst hold slack after routing -11.43 ps
    vt: slew pass 1, 19 pins over the limit, 1 drivers
    vt: 1 drivers swapped to SLVT, 33 data cells and 1 clock cells to RVT
    vt: worst hold slack after the swaps 2.01 ps, worst setup slack 2.34 ps
    eco-sat: check: PASS                                  (final database, 4,738 of 4,738 endpoints proved)

The repair after the patch added 22 buffers in 4 nets for slew and 23 hold buffers, and found no setup violation.

Sign-off
--------

The first sign-off (``partition-sat-02``) passed every check that had failed in run ``partition-20``: equivalence and
the RTL check prove all registers, gate simulation passes ``test=ring`` and ``test=saturate``, no pin is over the slew
limit and every port is buffered; those failed only as pending rows under which nothing failed any more. It failed on
one new item::

    FAIL  frozen  clock_tree: 1 changes: g_lane[3].u_bin_engine.u_gate_b2.u_icg
                  (was ICGx1_ASAP7_75t_L on clkbuf_leaf_5_clk.Y at 72.144 25.11 MX, is ICGx1_ASAP7_75t_R ...)

The hold round's clock step had swapped that clock gate to RVT. The revision keeps the base's clock tree, so its hold
round now leaves clock cells alone (``VT_CLOCK_SWAPS = 0``, commit f63f5e8); its data swaps alone end at +1.20 ps.
Make redid the hold round and the finish (``make -o`` on the base's final database, whose hold stage reads the changed
script but keeps its own behaviour), the endpoint check passed again, and the six rows of run ``partition-20`` left
``signoff/pending``. A sign-off started before the rows were removed was stopped, and the next one judged the
database:

::

    PASS  frozen      6 of 6   (pins, pin order, outline, placement and clock tree of the base kept)
    PASS  goals       2 of 2   (eco_cells 216 of at most 300; die 10,272 um2)
    PASS  equiv, rtl, gatesim, bench, coverage, mutants
    PASS  slack       36 of 36 (setup +2.34 ps SS, hold +1.20 ps FF)
    PASS  electrical, clocks, drc, lvs, routing, power (60.02 mW), ir
    SIGNOFF PASS nse_partition_sat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goal counts cells added and moved. The hold round also swapped 34 cells to another threshold voltage in place
(``cells_resized``); with them the revision changes 250 cells.

Not run
-------

The revision's views, the top with the saturating partition and the scan chain lengths of this revision.
