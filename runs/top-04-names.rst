Top clock tree with legal netlist names
=======================================

Run ``checks-01`` found that the netlist written from the top's clock tree database was not legal Verilog: 828 delay-chain buffers of ``cts_finish.tcl`` had the same name as their output nets, and Verilator refused the file. The delay chains now name each net with a ``_net`` ending, and the four branch buffers of the partition clock trunk, which shared their nets' names too, end in ``_branch``. This run rebuilt the top's clock tree with ``make top-cts TOP_CORES=6`` on the placed database of run ``top-03`` (flow files as in 65dbb25) and ran ``make check-scan`` on it with ``CHECKS_TOP_ODB=build/nse_top/cts.odb``.

::

    cts finish: after repair
    worst slack max 3.60
    worst slack min 9.47
    scan_top: PASS scan_top_netlist  no net named like a port that it is not on, no cell named like a net
    scan_top: PASS scan_top_walk  16 chains from scan_in to scan_out, 30820 of 30820 scan flops on them
    check-scan: 22 PASS, 0 MISS (0 listed as pending)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-03``
     - Run ``top-04``
   * - Cells named like a net
     - 828
     - 0
   * - Setup and hold after repair (estimated)
     - +3.6 ps, +9.5 ps
     - +3.6 ps, +9.5 ps
   * - Hold buffers
     - 4,084
     - 4,084
   * - Scan chains flushed (top on its tree database)
     - 16 of 16, after renaming in the check's copy
     - 16 of 16, netlist as written

The tree took 474 s on six threads. Global routing was not run again, so the overflow of run ``top-03`` still stands, and the top has no routed database.
