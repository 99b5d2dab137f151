Run partition-20: the saturating revision on the signed-off base, and its sign-off
==================================================================================

Commits 117c487 (patch round with RVT fillers) and e498108 (base flow), ``make partition-eco-sat SAT_CORES=8`` on the
final database of run ``partition-18``, which signs off as run ``partition-19``; then
``signoff run signoff/nse_partition_sat.toml -j 8 --record`` (folder ``partition-sat-01``). A first make of the same
stage at 4 threads routed clean in 77 minutes and then stopped in its fill with DPL-0050 (no filler for the RVT
cells), before writing a database; the round now keeps its routed database before the fill and fills beside RVT cells
with RVT fillers.

Figures
-------

::

    eco-sat: patch: 160 cells added (35 flops, 6 inverters), 25 removed, 385 base pins reconnected, 63 nets reused
    eco-sat: plan 4: 583 endpoints differ, 70 are new, 160 cells, 4214 equalities claimed, 4214 proved, 0 refuted
    hold: 207 cells added, 0 resized or moved (0 moved), 25 removed
    hold: 2122 cells at or beside a change, wires of 2787 of 3112 nets taken out
    detailed route: 7,013 / 864 / 615 / 133 / ... / 14 / 1 / 1 / 0 violations
    hold: worst hold slack after routing -11.34 ps
    vt: 30 data cells and 0 clock cells swapped to RVT
    vt: worst hold slack after the swaps 2.03 ps, worst setup slack 2.34 ps

The repair after the patch added 22 buffers in 4 nets for slew and 25 hold buffers, and found no setup violation.

Sign-off::

    PASS  frozen      6 of 6   (pins, pin order, outline, placement and clock tree unchanged; every except name used)
    PASS  goals       2 of 2   (eco_cells 207 of at most 300; die 10,272 um2)
    PASS  slack       36 of 36 (setup +2.34 ps SS, hold +2.03 ps FF)
    PASS  drc, lvs, routing, clocks, power (60.03 mW), ir (0.437%), mutants (96.7% all, 95.0% control), bench, coverage
    FAIL  electrical  slew/func/SS: 13 pins over; worst g_lane[2].u_bin_engine/u_gate_b2/u_icg/SE 0.3332 ns
                      port_buffers: 3 ports meet logic with no buffer or pad between: cross_rst, ring_cross_rst, ring_rst
    FAIL  equiv       5 of 3134 registers' next states differ from the synthesised netlist: u_ring_node.out_data[6],
                      u_ring_node.reg_write_data[4] to [7]
    FAIL  rtl         the same 5 registers against the RTL
    FAIL  gatesim     test=ring and test=saturate: ring header 0x11 came back as 0x70, expected 0x30 (address 0x00)
    SIGNOFF FAIL nse_partition_sat (not signed off): 25 passed; failed: gatesim, equiv, rtl, electrical

The project's own endpoint check (``check.txt``) found the same five endpoints before sign-off ran: 4,738 endpoints
equal in simulation, 4,733 proved and 5 refuted, all in the ring node.

Reading
-------

The patch is wrong at five ring node registers. Its plan accepted the substitution of ``u_ring_node/_001_`` ("puts
right 5 endpoints") on the evidence of 4,096 random patterns; every net equality that the plan rests on was proved,
but the endpoints that a substitution puts right are judged by simulation alone, and the pattern that separates them
(a header byte at a given frame position) is rarer than that. The endpoint check and sign-off's equivalence both
catch it. The plan must prove the endpoints of each substitution, or copy their cones from the synthesis, before the
patch is routed. That is open.

The slew miss is one scan enable net of lane 2, which the patch's new flops load: swapping its driver to SLVT clears
all 13 pins (tried on this run's routed database; the hold round now does it first). The port buffers miss comes from
the patch reading ``cross_rst``, ``ring_cross_rst`` and ``ring_rst`` at the port instead of after its input buffer;
the patch now ranks a port's own net last (a new patch takes ``net569``, ``net579`` and the like). Both fixes are in
commit a06bdcb and have not run through the whole stage; the stage was not run again because its equivalence fault
stands.

Not run
-------

The revision's views, the top with the saturating partition, and the scan chain lengths of this revision.
