Run partition-16: touch-up as an ECO over the routed wires, in two rounds
=========================================================================

Commit e543eba (flow), ``make partition-touchup PARTITION_CORES=8`` on the routed database of run ``partition-13``
(``build/nse_partition/eco.odb``, unchanged since that run). Each round extracts the routed database in a session of
its own (``eco_extract.tcl``), then in a second session reads that SPEF at SS, TT and FF, splits the nets over the
slew limit on their extracted wires, repairs slew, setup (10 ps margin) and hold (6 ps margin, HB delay cells allowed),
legalizes only the new and resized cells with every other cell locked, global routes the changed nets incrementally,
takes out the wires of the nets whose pins changed, of every net on a changed cell and of the signal nets of the cells
within 1.0 um (x) and 0.3 um (y) of a change, and detailed routes those over the other nets' wires. The second round
(stage ``touchup2``) does the same on the first round's database.

Figures
-------

Worst slack in ps of the ``clk`` group from the stage's own reports (flow constraints, OpenRCX, each corner with its
own Liberty)::

    round  state                        setup SS   hold SS   hold TT   hold FF   slew pins over 320 ps
    1      routed (run partition-13)     -19.64      +6.66     -5.14    -18.07   about 60
    1      repaired, before placement    +10.19     +22.99    +13.13     +6.03
    1      routed again                   +2.16     +21.20     -0.75    -21.44   0
    2      repaired, before placement     +1.69     +21.20    +13.61     +6.04
    2      routed again                   not reached (detailed route stopped, see below)

Round 1: 6 nets split by 22 buffers on their extracted wires, 12 buffers in 11 nets by ``repair_design``, 7 cells
resized for setup, 249 hold endpoints mended by 219 buffers and delay cells; 317 cells added, 7 resized, no base cell
moved. Wires of 4,993 nets taken out (3,651 cells at or beside a change). Detailed route over the other wires:
10,809 / 1,441 / 1,071 / 194 / 72 / 21 / 19 / 19 / 0 violations, about 55 minutes; the stage took 3,920 s.

The worst hold path after round 1 (FF)::

    g_lane[3].u_bin_engine/entry_b2[42]$_DFF_P_/CLK  134.0
    .../QN (SDFHx1)  +37.0  171.0
    g_lane[3].u_bin_engine/_1391_/Y (NOR2x1)  +19.6  191.1
    g_lane[3].u_bin_engine/u_bank_b/u_macro/wdata_in[42]  192.0
    required: wclk 161.0 + uncertainty 8.0 - CRPR 5.6 + library hold 50.0 = 213.5      slack -21.4

Round 2: no net over the slew limit, 2 buffers by ``repair_design``, 2 cells resized, 201 hold endpoints within the
margin mended by 170 buffers and delay cells; 226 cells added. Wires of 2,511 nets taken out (2,004 cells). Its
detailed route did not settle: 10,411 / 2,656 / 2,228 / 1,667 / 1,540 / 1,467 violations after six passes of about
10 minutes each (in the sixth, 397 shorts on M3, 144 to 159 end-of-line keep-outs on each of M2 to M4), where the
first round had 194 after four. It was stopped after 73 minutes, and the flow's finish takes the first round's
database (``partition-touchup2`` stays as a stage of its own, outside the chain). The finish took 216 s.

Reading
-------

Keeping the other nets' wires holds the slew and setup repairs: every slew pin is gone after round 1 and setup stays
positive at SS (+2.2 ps against +10.2 ps before routing). Hold does not hold as well: the register-file write
inputs need 50 ps of library hold at every corner, and with the wires of every signal net beside a change routed
again, the paths into them changed by up to 27 ps at FF. A second round on the rerouted wires added 170 more hold cells
beside the first round's 219 at the same write inputs, and its route did not converge in the time of this run. What
is left for hold is the register files' 50 ps library hold at their left-edge pins: delay placed upstream of the
crowded pin edge, or the register files' clock branch earlier still, rather than more cells at the pins.

Sign-off of the first round's database
--------------------------------------

``make partition-final`` on the flow of the commit that adds this section (the finish takes ``touchup.odb``; the
touch-up stage itself was not redone, as its stamp was unchanged), then
``signoff run signoff/nse_partition.toml -j 8 --record`` (1,435 s)::

    FAIL  electrical   13 of 16 items passed   (only the three stale pending slew rows: nothing fails under them)
    FAIL  slack        32 of 38 items passed
          fail hold/func/TT: -0.000754 ns, entry_b2[42]$_DFF_P_/QN to g_lane[3].u_bin_engine/u_bank_b/u_macro/wdata_in[42]; 1 of 6826 endpoints
          fail hold/func/FF: -0.021437 ns, same path; 50 of 6826 endpoints miss, by 0.08517 ns in all
          (shift mode alike; the other two failures are the stale pending rows of setup and hold at SS)
    PASS  drc, lvs, routing, grid, ir (0.44% VDD, 0.43% VSS at 868 feed points a net), power (59.97 mW),
          equiv, gatesim, bench, coverage (100% lines and branches), mutants (93.3% all, 80.0% control),
          clocks, sdc, constrained, exceptions, crossings, placement, structure, size, corners, macros, rtl, goals
    figures: setup_slack_ns=0.002164 hold_slack_ns=-0.021437 cell_area_um2=4718.6 wire_length_um=2.0146e+05 power_mw=59.974
    SIGNOFF FAIL nse_partition (not signed off): 26 passed; failed: slack, electrical

The pending rows of setup at SS, hold at SS and slew are removed, and those of hold at TT and FF carry this run's
figures. The routed partition is in ``img/partition-16-routed.png`` (``make partition-picture``). No timing views
were written from this database.

Probe: a hold-only round at a 1 ps margin
-----------------------------------------

Outside make, the same stage on the first round's database with ``TOUCHUP_HOLD_MARGIN=1`` (8 threads, scratch
folder): 72 hold endpoints found and mended by 29 buffers and delay cells, 78 cells added in all, wires of 1,538 of
1,748 nets taken out (1,008 cells at or beside a change). Detailed route: 4,821 / 861 / 651 violations after three
passes (about 26 minutes), still running when this record was written; no database, timing or sign-off of it. It
settles faster than the second round at a 6 ps margin (1,540 after five passes), but it has not been seen to end.
