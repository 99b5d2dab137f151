Saturating revision, function checks
====================================

The saturating revision is built as its own change set beside the frozen base RTL. ``rtl/sat/`` holds the two modules that differ, under their own names (``nse_bin_engine`` and ``nse_partition``), and ``designs/nse_partition_sat.json`` takes the base file list with those two in place of the base files. The reason for the change is review case S5 and the specification's Saturating revision section, and the base RTL under ``rtl/`` is not touched.

In each lane the bin engine registers ``&count`` beside the new entry in B2, and it holds off the accumulating bank's write from the first write that would pass 65,535 until the window end reaches B2. The partition carries the window end four cycles past P4, keeps four sticky flags in ``clk`` (a new overflow wins over a clear in one cycle), brings ring writes of ``PART_STATUS`` across in a second ``nse_hold_crossing`` (ring_clk to clk, four bits), and widens the status crossing to five bits. The window-end status copy moves from P0 to one cycle after B2, so that it holds the overflows of the window's last symbols.

What was run
------------

``signoff run signoff/nse_partition_sat.toml -j 2 --only lock,design,bench,mutants --out build/signoff/sat-func``, with the eleven base runs other than ``long`` under ``+revision=saturating`` and ``saturate`` in place of ``long``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 199 s
    FAIL  mutants      0 of 2 items passed, 1320 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The ``saturate`` run reads these flags (``0x1e0`` is lanes 5 to 8)::

    [276202] saturate: overflow flags 0x000001e0 after the long window
    [276202] saturate: clear lane 5 at hop 2, write 0 at hop 3
    [284394] saturate: overflow flags 0x000001c0 after two clean windows and one clear
    [285779] saturate: overflow flags 0x000001c0 after a ring reset
    [287136] saturate: overflow flags 0x00000000 after a core reset

The model gives the overflow cycles of the long window as 103,875 (lane 7), 103,924 (lane 6), 201,541 (lane 5) and 202,627 (lane 8). With saturating counts the window's ASE floor is 22,060, and ``N`` stays 8,388,576.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``long`` in its place)
     - Saturating
   * - runs
     - 12
     - 12
   * - wall time of all runs, one thread
     - 26.7 s
     - 28.3 s (``saturate`` 11.6 s)
   * - ``fit_cycles``, ``symbols_per_cycle``
     - 1,024, 32.000
     - 1,024, 32.000

The model has two new unit tests of a count at the limit (wrapping and saturating), and they failed as they should when the model compared against 65,536 in place of 65,535. ``python3 -m pytest -q tests`` passes (31 tests). ``tb/negative.sh saturate_wrap`` lets the lanes keep writing after an overflow, and the ``saturate`` run fails as it must::

    negative: saturate fails as it must: BENCH FAIL [250338871 cycle 275098] phase 0 window 2 ASE_FLOOR is 16742 (0x4166), expected 22060 (0x562c)

The other four negative cases were not run again.

Size of the change
------------------

Yosys (generic cells, no ABC) counts 15 more cells in the saturating bin engine than in the base one (18,291 against 18,276 with the register file model synthesized into flops), 2 of them flops, so 60 cells over the four lanes. In a full synthesis of the partition with ABC the flops rise from 36,240 to 36,274 (34 more). The other 32 are 4 window-end stages, 4 flags, 4 more bits in each side of the status crossing, 9 in the clear crossing and the ring node's write strobe, which the base revision removed as unused. The ABC gate totals move by more than the change (27,103 to 27,074 in the bin engine, 133,722 to 133,364 in the partition), so they do not give the gates of the partition's part. From the structure it is about 40 gates (flag update, clear mask, write-data gate and the wider status mux), which puts the change near 130 cells, inside the 300-cell budget.

What is open
------------

* The mutant check fails on the saturating revision (24 of 30 against 26, 13 of 20 against 14), and it stands in ``signoff/pending``. Three survivors sit in the new logic. ``status_send`` stuck at 1 copies the status in every cycle, which no run sees because none reads a flag between a clear and the next window end. The clear synchronizer's first stage with its reset value inverted gives a load after each reset, which applies the last mask again, and in this run that mask names only flags that are already clear. A bank write enable stuck at 1 in one lane's clock enable only clocks an idle bank. The others are the base revision's survivors (run ``function-01``). The first needs a read right after a clear, the second a ring reset after a write of 1 to a flag whose lane then overflows again.
* The bench does not aim a clear at the ``clk`` cycle of a new overflow, does not end a window on an overflow, and does not place resets of either domain in each cycle of the status and clear transfers (verification plan, Planned runs). The ring and core resets of ``saturate`` fall while no transfer is in flight.
* No ECO is made on the routed partition, and no ``[frozen]`` or layout sections exist in ``signoff/nse_partition_sat.toml``. No top-level configuration was added, because the top's bench runs the partition as it stands in ``designs/nse_partition_sat.json``.

After this run the base partition registered ``rst`` at its port (commit 74faf5b), and the revision's ``nse_partition`` took the same change, its two new reset terms included, when it landed (commit e95f696). ``signoff run signoff/nse_partition_sat.toml -j 2 --only lock,design,bench`` passed again on that RTL (lock, design and bench, ``fit_cycles`` 1,024 and ``symbols_per_cycle`` 32); mutants were not run again.
