Partition ring bench and mutants
================================

The mutant runs on the frozen RTL (commit fa3dbc5 of the repository, RTL of 635a1c7) left the partition's control logic at 14 of 20, exactly at the bar, and the top with two survivors::

    signoff run signoff/nse_partition.toml -j 2 --only lock,design,bench,mutants --out build/signoff/p-mut
    PASS  mutants      2 of 2 items passed, 1108 s
            all: 26 of 30 caught (2 others proved equivalent)
            control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

    signoff run signoff/nse_top.toml -j 2 --only lock,design,bench,mutants --out build/signoff/t-mut
    PASS  mutants      2 of 2 items passed, 1105 s
            all: 29 of 30 caught (1 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Three of the partition's control survivors sat where the top's bench cannot reach: the ring node's ``idle_seen`` and the two ends of the status crossing. Every partition node inside the top leaves ring reset on the same edge as the node before it, and the time of a status copy was bounded only from above. A partition-level bench, ``tests/nse_partition_ring_tb.sv``, now drives the ring port of one partition directly (verification plan, Partition ring bench). It ends a ring reset of that node alone on each byte of a frame in a back-to-back run, and it reads ``PART_STATUS`` around ten core resets whose release moves against ``ring_clk``. The interface specification (Partition registers) now states the bound of the status copy: no earlier than the second ``ring_clk`` edge and no later than four ``ring_clk`` cycles after the ``clk`` edge that sends it. The bench checks the lower bound exactly and the upper one with about three ring cycles of margin.

Each new check was seen to fail on a broken copy of the RTL with ``bash tb/negative.sh partition_ring_idle status_toggle status_seen``::

    negative: cut fails as it must: BENCH FAIL [323871 ring cycle 64] ring_out_valid is 1, expected 0 for the byte 2 ring cycles earlier
    negative: cut fails as it must: BENCH FAIL [478871 ring cycle 95] ring_out_data is 0x00, expected 0x01
    negative: cut fails as it must: BENCH FAIL [1878871 ring cycle 375] ring_out_data is 0x01, expected 0x00

The inverted toggle never delivers the copy that must follow a ring reset alone, so ``PART_STATUS`` stays at its reset value. A receiver that loads whenever the synchronized toggle is high shows the status at the first ring edge after the send, one edge before the bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - partition, all modules
     - 26 of 30
     - 26 of 30
   * - partition, control
     - 14 of 20
     - 17 of 20
   * - top, all modules
     - 29 of 30
     - 29 of 30 (not run again)
   * - top, control
     - 19 of 20
     - 19 of 20 (not run again)

Mutants 90, 96 and 100 are now caught by run ``nse_partition_ring_tb.test=cut``::

    signoff run signoff/nse_partition.toml -j 2 --only lock,design,bench,mutants --out build/signoff/p-mut-after
    PASS  mutants      2 of 2 items passed, 1107 s
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
            control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

An extra bench does not count at a release, so at ``--release`` the partition's control logic still stands at 14 of 20, at the bar. Nothing of the top's configuration, design or bench changed, so its run was not repeated. ``make model-test`` passes (28 tests).

Survivors
---------

None of the remaining survivors is proved equivalent. Each stays as a survivor with its reason, and the test that would catch it is listed under Open.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Reason
   * - partition 1, 19, 95
     - a bank's clock enable stuck at 1 (three draws)
     - The idle bank is clocked in every cycle. The extra edges carry neither a read nor a write enable, so no output changes.
   * - partition 98, top 92
     - a bank's read enable stuck at 1
     - The idle bank is read in every cycle. ``drain_entry`` takes that bank's data only in the cycle after a drain request, when the enable is asserted anyway.
   * - partition 102
     - the lost reset of ``valid_b2`` in one lane
     - ``valid_b1`` is reset, so ``valid_b2`` is 0 from the second cycle of any reset. A write that a stale ``valid_b2`` causes lands in the first cycle of the bank clear, which writes the whole bank to zero.
   * - partition 18
     - bit 15 of a lane square stuck at 0
     - The earlier record states that the tangential error is at most 181 in magnitude, so its square stays below 2^15. The draw does not say whether the radial or tangential square is hit, and no proof is on record.
   * - partition 28
     - bit 45 of a forwarded entry inverted
     - A lane sum stays below 2^36, and the top reads only ``drain_sum[41:0]``. At the partition's own ports the flip would show in bits 49:42 of ``drain_sum``, which the partition ring bench does not drain.
   * - top 7
     - bit 26 of the divider's quotient stuck at 0 before the negation
     - It needs a negative quotient of at least 2^26 in magnitude, an ASE floor below -2^26 in the register's units. The largest negative ASE floor of the ``empty`` run is about -26 million, under 2^26.

Open
----

- The register-file read enables and clock enables per window are not counted. The sign-off bench may not reach inside ``dut``, and the register file's pins are seen only by its model, which the RTL freeze holds. Counting them needs a model of ``fakeregfile_64x64`` with counters in a package that the bench reads, given as the ``[[macro]]`` model, which would also change the model of gate simulation. That choice is left to the integration.
- A divider case with a quotient of 2^26 or more is not generated. It needs a window of the top's bench whose ASE floor is below -2^26, and the model's cases have none.
- Partition survivors 18 and 28 could be caught by the partition ring bench with tap words and drains, which it does not drive yet.
- The negative cases ran once with a two-thread Verilator build while the top's mutant run held two threads.

Commands
--------

::

    signoff run signoff/nse_partition.toml -j 2 --only lock,design,bench,mutants --out build/signoff/p-mut
    signoff run signoff/nse_top.toml -j 2 --only lock,design,bench,mutants --out build/signoff/t-mut
    bash tb/negative.sh partition_ring_idle status_toggle status_seen
    signoff run signoff/nse_partition.toml -j 2 --only lock,design,bench,mutants --out build/signoff/p-mut-after
    make model-test
