Partition sign-off run
======================

This is the full ``signoff run signoff/nse_partition.toml -j 6 --record`` on the final database of run ``partition-08`` (flow files as in 9e9c382, RTL of 635a1c7), after the slew ECO stage had swapped three drivers to SLVT. It ran every check in both modes at SS, TT and FF in about 30 minutes and wrote the partition's figures to ``runs/signoff.csv``. The verdict is OPEN: 25 checks pass, and the two that miss stand in ``signoff/pending``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  parasitics   3 of 3 items passed, 273 s
    OPEN  electrical   11 of 13 items passed, 273 s
    PASS  slack        36 of 36 items passed, 273 s
    PASS  corners      11 of 11 items passed, 273 s
    PASS  bench        16 of 16 items passed, 381 s
    PASS  crossings    4 of 4 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  macros       7 of 7 items passed, 531 s
    PASS  exceptions   3 of 3 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  clocks       16 of 16 items passed, 653 s
    PASS  sdc          23 of 23 items passed, 653 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  rtl          7 of 7 items passed, 753 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  power        4 of 4 items passed, 1400 s
    OPEN  ir           1 of 2 items passed, 1554 s
    PASS  gatesim      24 of 24 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_fit_cycles=1024 bench_symbols_per_cycle=32 synth_cells=33958 die_area_um2=10272 core_area_um2=10052 cell_area_um2=4707.7 wire_length_um=1.9033e+05 power_mw=59.246 period_ns=0.909 setup_slack_ns=0.006235 hold_slack_ns=0.002239 timed_endpoints=13808 exceptions=5 excepted_endpoints=18 max_delays_ns=0.9
    SIGNOFF OPEN nse_partition (not signed off): 25 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The two misses have one cause each. The slew miss is one flop input, ``lane_bin_sum_d3[67]$_DFF_P_/D``, at 336 ps against 320 ps at SS, on a long net from a bin engine drain multiplexer up to the strip side. Swapping its driver to SLVT was not enough, and a buffer needs new wires, which the routed-database ECO does not yet place and route cleanly (run ``partition-08``). The VSS drop is 0.623% against 0.6% (4.36 mV) beside the lane 2 bank A register file, which draws 41.0 of the partition's 59.2 mW. More M5 grid over the register files would cure it, and that is a floorplan change for the next pass.

The antenna check is not applicable because the kit has no antenna rules in the command, so the flow's own antenna check (no violation in run ``partition-08``) is the only one. DRC ran on 36 of the die's 108 windows, as the command samples them.

Not run here: the top's use of these views, flat timing and the scan flush (the project's own checks, run ``checks-01``).
