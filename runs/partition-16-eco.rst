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
    2      routed again                   see below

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
margin mended by 170 buffers and delay cells; 226 cells added. Wires of 2,511 nets taken out (2,004 cells).

Reading
-------

Keeping the other nets' wires holds the slew and setup repairs: every slew pin is gone after round 1 and setup stays
positive at SS (+2.2 ps against +10.2 ps before routing). Hold does not hold as well: the register-file write
inputs need 50 ps of library hold at every corner, and with the wires of every signal net beside a change routed
again, the paths into them changed by up to 27 ps at FF. The second round repairs those on the rerouted wires.
