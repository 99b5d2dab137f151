Top sign-off, first full run
============================

This is ``signoff run signoff/nse_top.toml -j 8 --record --out build/signoff/top-full`` on the final database of run ``top-05`` (flow files as in 6cfb850, RTL of 635a1c7), the first full run of the top. It judges the top flat around the partition's views (LEF, SS, TT and FF Liberty and GDS of run ``partition-08``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, placement, grid, macros, parasitics, routing, lvs, drc, power, exceptions, constrained, sdc, corners, bench, coverage, mutants, gatesim, equiv, rtl, goals
     - pass
     - LVS traces the GDS's metal and vias to the cells' pins (the kit has no device deck); DRC took 67 minutes in 267 windows; power 497 mW with each partition at the 59.25 mW of its own run
   * - slack, setup
     - pass
     - every mode and corner
   * - slack, hold
     - miss
     - func: 16 to 30 endpoints, worst -4.9 ps at TT; shift: 263 to 496 endpoints, worst -24.9 ps
   * - electrical, slew
     - miss
     - 141 pins at SS, worst 470 ps against 320 ps
   * - clocks, slew at TT
     - miss
     - one lockup latch clock pin at 87.1 ps against 60 ps
   * - ir
     - miss
     - VDD 7.54%, VSS 2.26% against 1.4%
   * - crossings
     - miss, then pass
     - 262 crossings unlisted with the first configuration; pass after it was corrected (below)
   * - levels
     - open
     - the partition's own run is OPEN (run ``partition-09``)
   * - antenna
     - not applicable
     - the kit has no antenna rules

::

    FAIL  slack        24 of 30 items passed, 310 s
            fail hold/func/SS: -0.003951 ns (at least 0), tap_data[276] to u_tap_x2/sym_data[76]$_DFF_P_/D; 16 of 13390 endpoints miss, by 0.02205 ns in all
            fail hold/shift/FF: -0.024507 ns (at least 0), tap_data[637] to u_tap_y2/sym_data[77]$_DFF_P_/D; 496 of 13386 endpoints miss, by 3.334 ns in all
    FAIL  electrical   7 of 13 items passed, 308 s
            fail slew/func/SS: 141 pins over; worst wire15016/A 0.4704 ns (at most 0.32), place9415/A 0.4474 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1312 s
            fail drop/VDD: 7.5381 % (at most 1.4), 52.8 mV at hold15930 (283.959, 162.27)
            fail drop/VSS: 2.2626 % (at most 1.4), 15.8 mV at u_tap_x2/_093_ (286.713, 122.58)

The verdict line, and the figures that ``--record`` wrote to ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 4026 s
            note: 88210 markers lie in 17 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=5335.1 ... power_mw=496.95 period_ns=0.909 setup_slack_ns=0.006276 hold_slack_ns=-0.02491
    SIGNOFF FAIL nse_top (not signed off): 23 passed; failed: crossings, ir, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The whole run took 72 minutes on eight cores, DRC most of it.

Diagnosis
---------

Hold. Every worst path runs from a ``tap_data`` port to a tap register. The port constraints refer to the mean clock arrival of the top's registers (``at_mean_arrival``), and the tap registers are clocked about 90 ps after it at SS, so 20 ps of input hold budget in func mode leaves 4 to 5 ps missing after the flow's 10 ps margin shrank from global route to extraction. Shift mode gives every input 0 ps of hold budget, so the same paths miss by 24 ps there, and the flow never repairs to the shift constraints. The fix is a hold repair that sees the shift budget (or a tap leaf clocked nearer the mean), which needs a new round of routing.

Slew. The pins over the limit are the inputs of repeaters (``place*``, ``wire*``) that repair put on long wires, the soft-bit bus between its stages among them. They were sized on estimated wires, and the routed wires, which detour over the partitions on M6 and M7, are slower. The next run repairs with a slew margin.

IR drop. A map of the node voltages in 50 x 20 um bins shows the drop along one row only: the top row of the strip for VDD (647 to 682 mV against 697 mV in the rows inside) and the bottom row for VSS. Between x = 200 and 300 um that outermost rail has 3 via stacks from the straps, and a rail inside the strip has 18, so the grid script does not reach the rails next to the partition halo. The partitions' own pins stay within 15 mV.

Crossings. The qualified entry named the hold registers ``hold*``, while the RTL names them ``held_data``, and the shift-mode entry for the resets matched nothing, because sign-off searches no crossing in shift mode. The sixteen ``scan_in`` ports, which the func constraints cut for setup, count as asynchronous inputs to the partitions' ``scan_in``. The configuration now names ``held_data``, drops the shift entry and lists ``scan_in`` with its reason, and ``signoff run --only crossings --out build/signoff/top-crossings`` was run on the same database (below).

Not checked
-----------

Every miss stands in ``signoff/pending`` with its figure. None of them was mended in this run, because each needs the top to be routed again (new grid vias, repair with a slew margin and the shift hold budget).

The crossings run with the corrected configuration passes::

    PASS  crossings    6 of 6 items passed, 72 s
            note: listed with a reason, and not verified: other/scan_in
