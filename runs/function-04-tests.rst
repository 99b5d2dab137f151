Register file counts, divider case and flag crossings
=====================================================

This run closes the open tests of finding C8 on the base revision and adds the bench cases that the saturating revision's specification asks for. The RTL of both revisions is unchanged (``rtl/`` and ``rtl/sat/`` as in commit 1b039f8).

Base revision
-------------

The register files' clock edges, read enables and write enables were not counted, so a bank clock or read enable stuck at 1 survived (partition mutants 1, 19, 95 and 98 of run ``function-02``). ``tb/nse_regfile_activity.sv`` now binds a monitor to every ``fakeregfile_64x64`` and keeps three sums in a package, and the three sign-off configurations list it with the register file's model. The bench reads the package after each window and compares the counts over the window's read edges with the figures that the specification gives (verification plan, Register file activity). They hold exactly in every window of every run, gap windows included, which also confirms the read and write edges that the plan's pipeline gives::

    [10752] gaps: phase 0 window 1 register files: 132064 clock edges, 131936 reads, 131936 writes
    [47620] gaps: phase 0 window 10 register files: 132032 clock edges, 65408 reads, 65440 writes

No case reached a quotient of 2^26, so bit 26 of the divider survived (top mutant 7). No symbol has ``r^2 + t^2`` above 72,081, and random full-scale windows gave ASE floors of at most 50 million, so the generator has a new symbol mode, ``comb``: exact points on a fixed ring pattern with every fourth symbol at the opposite corner. Its window in the ``empty`` run gives an ASE floor of -95,717,173, whose magnitude has bit 26 set.

The specification bounded the status copy but did not fix it. The interface specification (Partition registers) now fixes it at the third ``ring_clk`` edge after the sending ``clk`` edge, for the two synchronizer stages and the load, with one edge more in silicon where a synchronizer flop resolves late. The partition ring bench aims reads with the address byte on the third and on the fourth edge, and they return 0 and 1. The same bench now drives two bursts of alike tap words and drains every address at the partition's ports, which reaches bits 49:42 of ``drain_sum`` that the top does not read (partition mutant 28).

Saturating revision
-------------------

A new ring mode, ``ramp``, turns each current symbol to the outer ring one cycle after the one before it, so in a window of 65,552 cycles the lanes overflow on consecutive ``clk`` edges from window cycle 65,537, and lanes 0, 1 and 29 on its last cycle. The ``saturate`` run adds that window as phase 1, with the cases of the specification:

- A write of 1 to all flags of hop 2 or hop 7, sent on the ring edge that lands it on the ``clk`` edge of one lane's overflow while another lane of the partition overflowed one edge earlier. The bench computes both edges from the interface specification (Saturating revision), which now fixes the clear at the third ``clk`` edge after the ``ring_clk`` edge that follows the frame's last byte, and the flag at the end of B2.
- The overflow in the window's last cycle, whose lanes count the next window from zero (the next window's results and register file counts).
- A write of 1 with a read right after it, and a write of 1 before the overflows of its partition followed by ring resets.
- Ring resets 0 to 8 ring cycles after the end of another (the status copy after a reset), ring resets from 2 ring cycles before to 5 after the last byte of a clear, and core resets across the status copy after a bank clear and across clear transfers.

::

    [361087] saturate: write of 1 at hop 7 lands on clk edge 361068; its lanes overflow on edges 361065 361066 361067 361068
    [364598] saturate: overflow flags 0x3f8cffff after the ramp window
    [378394] saturate: clear at hop 1 lost
    [378741] saturate: clear at hop 1 applied

Lane 23 keeps its flag, because its overflow falls on the clear's edge, and lanes 20 to 22 lose theirs. A ring reset up to 1 ring cycle after a clear's last byte lost the clear in this run, and from 2 cycles on the clear applied, never to one of its two flags alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``nse_partition``, all modules
     - 26 of 30 (run ``function-02``)
     - 29 of 30, 2 proved equivalent
   * - ``nse_partition``, control
     - 17 of 20 (run ``function-02``)
     - 19 of 20
   * - ``nse_partition_sat``, all modules
     - 24 of 30 (run ``function-03``)
     - 29 of 30, 2 proved equivalent
   * - ``nse_partition_sat``, control
     - 13 of 20 (run ``function-03``)
     - 19 of 20

The "before" figures are those of the earlier records, on the RTL before the partition registered ``rst`` at its port, and were not run again on commit 1b039f8. By the top's bench alone, which is what binds at a release, both revisions stand at 28 of 30 and 16 of 20. The register file counts catch the bank clock enables (partition mutants 1, 19 and 94, saturating mutants 22 and 94) and a read enable stuck at 1 (partition mutant 97), the ``saturate`` phase 1 catches ``status_send`` stuck at 1 (saturating mutant 9, the read right after a clear) and the clear synchronizer's first stage reset to 1 (mutant 8, where a second ring reset falls before the ring side sends its mask of zeros, so the clk side loads the last write of 1 again), and the partition ring bench's drain catches bit 45 of a forwarded entry (partition mutant 28)::

    PASS  mutants      2 of 2 items passed, 972 s
            note: survivor 18 (all): rtl/nse_lag_correlator.sv:45: bit 15 of 'high_part + PRODUCT_BITS'(low)' stuck at 0, in the logic of u_lag_correlator.square
            note: survivor 102 (control): rtl/nse_bin_engine.sv:80: g_lane[0].u_bin_engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of g_lane[2].u_bin_engine.valid_b2

The saturating run passed its mutant bars and ended ``FAIL`` only on its pending row, which nothing failed under any more::

    FAIL  mutants      2 of 3 items passed, 1344 s
            fail pending/*: nothing fails under the pending row nse_partition_sat:mutants: remove the row

The row is removed from ``signoff/pending``. The run was not repeated after that.

Survivors
---------

The same two mutants survive in both revisions (partition 18 and 102, saturating 21 and 104). Both are equivalent at the partition's ports.

**Bit 15 of a lane square stuck at 0 (18, 21).** The adder at ``rtl/nse_lag_correlator.sv`` line 45 joins the two halves of each lane's radial and tangential square, and the draw does not name the part. It cannot be a radial square, because the partition ring bench's second burst gives every lane ``r = -255`` and ``r^2 = 65,025``, with bit 15 set, and a radial square with that bit stuck fails the drain of bin 42 (negative case ``radial_square_bit``). For the tangential part, ``t = sat((v g) >>> 8)`` with ``v = eQ LI - eI LQ``. The decided point drops out of ``v``, since ``-32 LQ LI + 32 LI LQ = 0``, so ``v = q LI - i LQ`` with ``i`` and ``q`` between -128 and 127. That bounds ``|v|`` by 256 on the inner ring (``g = 181``), 512 on the middle ring (``g = 81``) and 768 on the outer ring (``g = 60``), so ``|t|`` is at most 181, 162 and 180. Then ``t^2 <= 32,761 < 32,768``, bit 15 of the tangential square is 0 for every input, and the model's error unit, run over all 2^20 symbols, gives the same largest ``|t|`` of 181.

**Lost reset of ``valid_b2`` in lane 2 (102, 104).** ``valid_b2`` is loaded from ``valid_b1`` in every cycle, and ``valid_b1`` keeps its reset. The core reset is held for at least 16 cycles, so ``valid_b2`` is 0 from the second reset edge on, as in the original, and it can differ only in the first cycle after the first reset edge. In that cycle ``clearing`` is already 1, so the bank is written anyway, at ``index_b2`` with ``entry_b2`` in place of a zero at the clear address, and the bank clear then writes zero to all 64 addresses before any read or drain. ``entry_b3`` may also load ``entry_b2``, but it is selected only after a hit on B2, which needs a valid ``valid_b2`` from a real symbol, and that symbol reloads ``entry_b3`` first. B1 does not load while ``valid_b0`` is 0. In the saturating revision the stale ``valid_b2`` may also raise the lane's overflow, but ``hold_off`` and the flags are reset in the same cycle with priority. No output of the partition changes, and the register file activity differs only during the reset, outside the counted windows.

Negative cases
--------------

The new checks were each seen to fail on a broken copy (verification plan, the table of ``tb/negative.sh``). ``JOBS=2 make bench-negative`` ran all 18 cases, and each ended in ``BENCH FAIL`` as it must, the eight earlier ones included. The first line of each new case::

    negative: gaps fails as it must: BENCH FAIL [9783871 cycle 10752] phase 0 window 1 register file clock edges is 262144 (0x40000), expected 132064 (0x203e0)
    negative: empty fails as it must: BENCH FAIL [47058871 cycle 51713] phase 0 window 11 ASE_FLOOR is -28608309 (0xfffffffffe4b78cb), expected -95717173 (0xfffffffffa4b78cb)
    negative: cut fails as it must: BENCH FAIL [2208871 ring cycle 441] ring_out_data is 0x00, expected 0x01
    negative: saturate fails as it must: BENCH FAIL [330908871 cycle 363636] PART_STATUS at hop 4 reads 0x000000c1 right after a clear, expected 0x000000f1 until the next copy
    negative: saturate fails as it must: BENCH FAIL [340223871 cycle 373872] PART_STATUS at hop 3 reads 0x00000001 after ring resets 2 ring cycles apart, expected 0x000000f1
    negative: saturate fails as it must: BENCH FAIL [331658871 cycle 364460] PART_STATUS at hop 7 reads 0x00000001 after the ramp window, expected 0x00000081
    negative: saturate fails as it must: BENCH FAIL [334378871 cycle 367449] phase 1 window 3 ASE_FLOOR is 26179 (0x6643), expected 26578 (0x67d2)
    negative: cut fails as it must: BENCH FAIL [412230 ring cycle 82] drain address 0 returns sum 0x0800000000000 count 80, expected sum 0x0000000000000 count 80
    negative: cut fails as it must: BENCH FAIL [412230 ring cycle 82] drain address 42 returns sum 0x0000000276050 count 80, expected sum 0x00000004f6050 count 80

In that order they are ``bank_clock`` (``bank_read`` fails on the same line, since a read enable also clocks the bank), ``quotient_bit``, ``status_late``, ``saturate_send``, ``saturate_clear_reset``, ``saturate_clear_wins``, ``saturate_last_cycle``, ``forward_sum_bit`` and ``radial_square_bit``. The clear synchronizer's case passes the single ring reset after the overflows and fails in the chain of ring resets. The two new model tests failed on a model that puts the corner at ``j mod 4 = 2`` and starts the Y ramp two cycles earlier, and ``make model-test`` passes (33 tests).

Commands
--------

::

    python3 model/gen_cases.py empty saturate
    python3 -m pytest -q tests/test_model.py -k "comb or ramp"     # and once on a broken model: both fail
    signoff run signoff/nse_partition_sat.toml -j 2 --only lock,design,bench --out build/signoff/sat-base
    signoff run signoff/nse_partition.toml -j 2 --only lock,design,bench,mutants --out build/signoff/p-mut
    signoff run signoff/nse_partition_sat.toml -j 2 --only lock,design,bench,mutants --out build/signoff/sat-mut
    JOBS=2 make bench-negative
    make model-test

What is open
------------

- The top's configuration now lists the activity monitor with the register file model, but ``signoff run signoff/nse_top.toml`` was not run, so the top's bench, its mutants (top mutant 7, the quotient bit, is aimed at by the new ``empty`` window) and gate simulation of either level with the monitor are not checked here.
- Coverage was not run again, and the ``saturate`` run now takes about 18 s, which brings the saturating revision's runs to 49 s in all, over the 40 s that the sign-off command suggests.
- A clear or status copy that takes one synchronizer edge more, as it can in silicon, is not simulated.
- The partition mutant run's first attempt failed to compile the partition ring bench with the mutant netlist (a ``fork`` in the new drain task); the task was written without ``fork`` and the run was repeated.
