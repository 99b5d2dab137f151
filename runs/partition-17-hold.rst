Run partition-17: hold round and detour reroute after the touch-up
==================================================================

Commit 06b9104, ``make partition-hold PARTITION_CORES=8`` on the touched-up database of run ``partition-16``
(``build/nse_partition/touchup.odb``, unchanged since that run); then a detour reroute on its result, once by hand at
7 threads (commit 8d0ff2a's scripts, scratch folder) and once started by make (commits 8d0ff2a to 9097c54, stopped).
Neither result was finished or signed off.

Why
---

Run ``partition-16`` failed sign-off on hold alone: -0.8 ps at TT on one endpoint and -21.4 ps at FF on 50 register
file write inputs. Its worst path, ``entry_b2[42]`` through one NOR2 to ``u_bank_b/u_macro/wdata_in[42]``, had met
hold before the touch-up only through a detour of its old wire (324 ps of slew on that net at the routed state), which
the touch-up's reroute of the signal nets beside its changes took away. A hold round that routes only the nets it
changes should leave the other wires, and with them the paths that the repair saw, as they were.

Hold round (stage ``hold``)
---------------------------

``eco_hold.sh`` extracts the touched-up database in a session of its own, then ``eco_hold.tcl`` reads that SPEF at
SS, TT and FF, repairs hold alone at a 3 ps margin with the HB delay cells allowed, legalizes only the new cells,
global routes the changed nets incrementally and detailed routes them over the other wires; the neighbours' wires
are taken out only if a pin finds no access (DRT-1231). The round repeats on a fresh extraction until the routed
result meets hold, at most three times.

Figures from the stage's log (flow constraints, OpenRCX, each corner with its own Liberty; worst slack of ``clk``
in ps)::

    state                        setup SS   hold SS   hold TT   hold FF
    touched up (partition-16)      +2.16     +21.20     -0.75    -21.44
    repaired, before placement     +2.16     +21.20    +12.39     +3.00   (124 endpoints, 132 cells added)
    routed again                 -116.16     +23.49    +14.56     +3.55

Detailed route of the 264 changed nets over the other wires, 32 passes: 4,164 / 933 / 796 / 580 / 500 / 456 / 379 /
340 / 271 / 194 / 169 / 162 / 133 / 79 / 76 / 74 / 74 / 217 / 16 / 9 / 7 (five passes) / 6 / 6 / 3 (four passes) / 0
violations; the stage took 6,663 s. No pin lacked access, so no neighbour's wire was taken out. The round met hold at every corner after one pass of
the loop, with 132 cells added and none moved.

But the route broke setup and slew: 42 pins over the 320 ps limit at SS (worst ``lane_bin_sum_d3[75]/D`` at
462 ps), setup -116.2 ps at SS (``lag_snapshot[0][91]``). None of those nets was changed by the round. Comparing the
extraction before and after the round (``eco_detours.py``), 10,791 nets changed capacitance and 223 grew by more than
0.5 fF, up to 19.6 fF (``u_lag_correlator/_01265_``, a scan flop's output to a far ``OA21``), most of them in the lag
correlator: the detailed route's repair passes take up any net in a region with a violation, and over its 32 passes
many came out longer. ``lane_entry_d2[91]``, a 98 um net from an ``AO21x1``, went from 17.4 to 28.0 fF.

Detour reroute (stage ``reroute``, taken out again)
---------------------------------------------------

``eco_reroute.tcl`` took out the wires of the nets that ``eco_detours.py`` listed (growth over 0.5 fF against the
extraction before the hold round: 223 nets) and of every net that drives a pin over the slew limit, and detailed
routed them again from their guides, with no cell changed. The run by hand missed 11 of the listed nets, whose SPEF
names escape the dot of a flattened instance name (fixed in 15a756d, and a missing net now stops the stage); it took
out the wires of 210 nets. Detailed route, 34 passes: 2,624 / 503 / 355 / 238 / 187 / 165 / 158 / 125 / 85 / 35 / 35 / 12 / 12 / 6 (three
passes) / 5 (five) / 3 (nine) / 1 (three) / 0 violations, about 100 minutes at 7 threads beside the make run. It made them longer still::

    pin                                   slew SS before   after reroute
    lane_bin_sum_d3[75]$_DFF_P_/D              461.9 ps       552.2 ps
    u_lag_correlator/_30329_/A                 425.3 ps       514.5 ps
    u_lag_correlator/hold6209/Y                396.9 ps       480.4 ps

Still 42 pins over the limit, setup -118.1 ps at SS, hold +14.7 ps at TT.

The guides that the router keeps (``-save_guide_updates``) are those of the detoured routes, and the region stays as
crowded, so a reroute of the same nets alone finds the same or longer paths. The stage is taken out of the flow
(commit 7425c96), and the make run of it was stopped in its detailed route.

What the flow does now
----------------------

The touch-up's own route (run ``partition-16``) took out the signal wires of every cell within 1.0 um (x) and 0.3 um
(y) of a change and converged in nine passes with setup and slew kept; what it moved was hold, on paths whose old
wires had carried detours. The hold round therefore now routes as the touch-up does, with those neighbours' wires
taken out, and repeats on a fresh extraction until the routed result meets hold (at most three rounds, 3 ps margin);
the saturating ECO's patch round routes its neighbours in the same way. That flow was started by make at commit
7425c96 (``make partition-final PARTITION_CORES=8``, followed by a full sign-off): its first round found the same 124
endpoints and added the same 132 cells, and took out the wires of 1,659 of 2,112 nets (1,282 cells at or beside a
change). Its detailed route stood at 7,117 / 1,188 / 913 / 555 / 469 / 438 / 368 / 363 / 304 violations after nine
passes when this record was closed, slower than the touch-up's (194 after four); no database, timing or sign-off of
it is part of this record.

The saturating patch round without neighbours
---------------------------------------------

The same route without neighbours was tried for the saturating revision's patch round (``eco_sat_round.tcl`` as in
06b9104) by hand at 4 threads, on the final database of run ``partition-16`` (not a base that signs off): patch of 160
cells (35 flops, 6 inverters), 25 base cells removed, 385 base pins reconnected, every one of 4,214 claimed
equalities proved; the repair added 105 cells (22 buffers in 4 nets for slew, 83 for hold, no setup violation found),
265 cells in all, none moved. The route of 433 nets converged (2,777 violations after the first pass, 0 after the last), but left 7 pins
over the slew limit (worst ``u_lag_correlator/_30329_/A`` at 418 ps), setup -10.1 ps at SS and hold -3.75 ps at FF:
the same lengthening in the lag correlator.
Flow fault found
----------------

A comment line in ``flow/nse_partition/config.mk`` that began ``# finish).`` ended the hold stage's stamp, which
reads the settings down to the heading ``# finish``, before the hold round's own settings; ``HOLD_MARGIN`` and
``HOLD_ROUNDS`` were therefore outside its stamp. The line is reworded, and the stamp now covers them, so make ran the
hold stage once more in this run; its detailed route repeated the first run's violation counts pass by pass.
