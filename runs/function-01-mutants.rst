Partition mutants
=================

The first mutant run at the partition level (``signoff run signoff/nse_partition.toml --only mutants`` on commit 635a1c7) caught 26 of 30 mutants over all modules, at the bar, and only 12 of 20 in control logic, under the bar of 14::

    FAIL  mutants      1 of 2 items passed, 379 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The partition is tested where it stands, through the ports of ``nse_top``, so most survivors sat in the status crossing and the bank enables, whose effect reaches the ring only at reset and clear boundaries. The bench then read ``PART_STATUS`` of every partition while a core reset is held (the last copy must stand), during the bank clear after a core reset (init_done must still be 0), after a frame cut by the end of a ring reset, and after seven windows. That caught the two mutants of the hold register's load during reset (92, 93).

.. list-table::
   :header-rows: 1

   * - Check
     - Before (635a1c7)
     - After (753296c)
   * - partition, all modules
     - 26 of 30
     - 26 of 30
   * - partition, control
     - 12 of 20 (fail)
     - 14 of 20
   * - top, all modules
     - 29 of 30
     - 29 of 30
   * - top, control
     - 18 of 20
     - 18 of 20

The remaining partition survivors, and why no test at the top's ports shows them:

- ``idle_seen`` stuck at 1 in a partition's ring node: every partition node leaves ring reset on the same edge as the node before it, which is idle in that cycle, so no partition ever sees a frame cut by the end of a reset.
- the status toggle inverted, and ``toggle_seen`` stuck at 0: the held value only changes when a status is sent, so only the time of the copy moves, by about one ring cycle, and the specification gives only an upper bound on it.
- a bank read enable stuck at 1, and a bank clock enable stuck at 1 (three draws): the extra reads and clock edges come only in cycles whose read data nobody samples.
- the lost reset of ``valid_b2`` in one lane: ``valid_b1`` is reset, so ``valid_b2`` is 0 two cycles into any reset, and a stray write is overwritten by the bank clear.
- bit 15 of the tangential square: ``|t|`` is at most 181, so ``t^2`` stays below 2^15 (checked over every soft value and decision).
- bit 45 of a forwarded entry: lane sums stay below 2^36, and the top reads only ``drain_sum[41:0]``.

The top's survivors (a divider quotient bit that needs a negative ASE floor of at least 2^26, the configuration crossing's ``toggle_seen`` inverted, and a bank read enable) were not studied further.
