Run partition-18: hold by threshold-voltage swaps, and sign-off
==============================================================

Commits 0643094 and e498108 (flow), ``make partition-final PARTITION_CORES=8`` on the touched-up database of run
``partition-16`` (``build/nse_partition/touchup.odb``, unchanged since that run; make redid only the hold stage and the
finish), then ``signoff run signoff/nse_partition.toml -j 8 --record`` twice: run ``partition-18`` on the result, and
run ``partition-19`` on the same database once the two hold rows had left ``signoff/pending``.

Cause
-----

Run ``partition-16`` failed sign-off on hold alone, at the register files' write inputs, which need 50 ps of library
hold at every corner and are clocked about 27 ps after their launching flops at FF. Every way of adding delay cells
there needed a new route, and the router moved the paths around them: the touch-up's reroute of the nets beside its
changes took the detour that had carried the worst path (-21.4 ps at FF), a route of only the hold round's new nets
lengthened 223 untouched nets (setup -116 ps), and a route of their neighbours stood at 304 violations after nine
passes (run ``partition-17``).

Fix
---

The hold stage (``eco_hold.sh``, ``eco_vt.tcl``) no longer adds cells. It swaps cells on the paths that miss a 2 ps
target to their RVT twins, which have the same outline and pin shapes as the LVT and SLVT cells (the script compares
them before the first swap), so no wire, via or placement changes and the touch-up's extraction stays valid. First the
data path cells, from the endpoint back, each kept only while the worst setup slack stays at 2 ps or above; then, for
what is left, the clock buffers of the launching register's own branch, each kept only if it raises the partition's
worst hold slack. The finish merges the RVT layouts and reads their views (``PARTITION_FINISH``), and every script that
reads the partition's Liberty now reads RVT too.

From the stage's log (flow constraints, touch-up extraction, worst slack in ps)::

    vt: data pass 1, 102 endpoints under 2.0 ps, worst hold -21.44 ps
    vt: data pass 3, 8 endpoints under 2.0 ps, worst hold -7.36 ps
    vt: clock pass 1, 2 endpoints under 2.0 ps, worst hold -7.36 ps
    vt: clock pass 3, 0 endpoints under 2.0 ps, worst hold 2.03 ps
    vt: 152 data cells and 4 clock cells swapped to RVT
    vt: worst hold slack after the swaps 2.03 ps, worst setup slack 2.16 ps

The data swaps are 128 hold buffers (BUFx2), 16 AND2, 5 scan flops and three other gates. The clock swaps are two
buffers of lane 3's ``clk_b2`` branch, which launches ``entry_b2[42]`` into the worst write input, and the leaf buffers
of ``clk_p4`` and of the lag correlator's accumulate branch. The stage took 189 s, the finish 168 s.

Sign-off
--------

::

    state                         setup SS   hold SS   hold TT   hold FF   slew pins   clock slew TT   port skew SS
    touched up (partition-16)     +2.164     +21.20     -0.754   -21.437       0          32.4 ps        31.4 ps
    swapped (partition-18)        +2.164     +13.37    +11.83     +2.029       0          32.4 ps        31.9 ps

Run ``partition-18`` failed only on the two pending rows of hold at TT and FF, under which nothing failed any more
(``nothing fails under the pending row``); the other 27 checks passed, DRC and LVS among them with the RVT layouts
merged. The rows were removed and run ``partition-19`` signed off the same database:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed      (0.437% VDD, 0.434% VSS)
    PASS  power        4 of 4 items passed      (59.97 mW at TT on the workload)
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.002164 hold_slack_ns=0.002029 cell_area_um2=4718.6 wire_length_um=2.0146e+05 power_mw=59.967
    SIGNOFF PASS nse_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full run took 1,286 s at 8 jobs.

The routed partition is in ``img/partition-18-routed.png``; its wires are those of run ``partition-16``. The hold stage ran again at commit a06bdcb, whose first step swaps drivers of nets over the slew limit (none here): it made the same 156 swaps, and the finish wrote a netlist identical to the one signed off.

Not run
-------

The views of this database, the saturating revision and the top on this base, the flat timing of both levels and the scan flush with the RVT cells have
not run. A hold margin of 2 ps is what the stage keeps inside the partition; flat timing in the top has read hold 4 to
6 ps worse than the block alone on another design, which this margin does not cover.
