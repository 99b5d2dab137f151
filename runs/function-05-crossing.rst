Run function-05: transfers between the clocks after a reset
=============================================================

Commits 197aa90 (crossing), 3879c88 (specification) and ef3880f (bench), function checks at both levels and in the
saturating revision with ``signoff run ... --only lock,design,bench,mutants,coverage`` (folders ``fn-top``,
``fn-partition`` and ``fn-sat``).

Cause
-----

A hold-register crossing flipped its toggle once after its own reset and again at every request, whether or not the
receiver had taken the flip before. The ``clk`` side's crossing reset ends about 4 ``clk`` edges after the later reset
pin and the ``ring_clk`` side's about 4 ``ring_clk`` edges after it, so a ``clk``-side sender ran about 18 cycles
before its receiver had left reset. A post-reset send and a second send inside that gap (results at ``window_done``,
partition status at a window end or at the end of the bank clear) put the toggle back where the receiver's reset had
left its last-seen flop, and nothing was loaded until the next window. Sends that close together also changed the
hold register while the receiver could be loading it.

Fix
---

The sender now flips again only when the receiver's last-seen toggle, returned through a two-stage synchronizer into
the sender's clock, equals its own toggle. A request that arrives meanwhile stays pending and is sent, with the data as
it stands then, once the flip in flight has come back. The returned toggle's synchronizer has no reset, so a sender
leaving reset sees what the receiver has really taken. The saturating revision's flag clear, whose data is valid only
in the cycle of its ring write, gathers the bits of a waiting clear and of later clears. Unloaded, the timing is as
before, and the existing bench runs pass unchanged. The crossing exceptions now cover both directions at both levels,
because every crossing has a path from ``ring_clk`` back to ``clk`` (the partition had none before).

Tests
-----

``ring_reset`` ends with a sweep of 20 ns ring resets released at every ``clk`` cycle from 40 before to 24 after a
window's last cycle and from 40 before to 12 after its ``window_done`` (118 releases), and ``reset_min`` ends with
both resets falling together and ``ring_rst_n`` released every third cycle from 20 before to 100 after ``rst_n``
(41 cases). Both were run on the RTL of commit 0536ed8 and on the new RTL, with the bench built by Verilator outside
sign-off, in both revisions:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Old RTL, base
     - Old RTL, saturating
     - New RTL
   * - Release around the window's last cycle L (``PART_STATUS`` 0 at every hop)
     - fails at L-22 and L-20 to L-3
     - fails at L-14 to L+5
     - passes, both revisions
   * - Release around ``window_done`` P (``WINDOW_COUNT``, ``STATUS``, ``SYMBOL_COUNT`` 0)
     - fails at P-25 to P-5
     - fails at P-25 to P-5
     - passes, both revisions
   * - Both resets, ``ring_rst_n`` after ``rst_n`` (``PART_STATUS`` 0)
     - fails at +46 to +61
     - fails at +46 to +61
     - passes, both revisions

::

    BENCH FAIL ... ring reset released 25 cycles before window_done: WINDOW_COUNT 0 (expected 40), STATUS 0 (expected 2), SYMBOL_COUNT 0 (expected 90560)
    BENCH FAIL reset_min: 6 errors ... both resets, ring_rst_n released 46 cycles after rst_n: PART_STATUS at hop 1 0 (expected 1)

Each offset is tried at one phase of ``ring_clk`` against ``clk`` only, because the phase drifts from window to
window; on the old RTL, L-21 (base) and in another run P-23 passed by that. The five fit results are not checked in
the sweep, because its random words have no model values. The run list grew from 45 s to 65 s on one thread.

Sign-off function checks
------------------------

::

    nse_top        PASS bench 16 of 16 (460 s), coverage 3 of 3, mutants 2 of 2
                   survivor 10 (all): rtl/nse_hold_crossing.sv:45: '(pending | src_send) & ~idle' stuck at 1,
                   in the logic of u_top_regs.u_config_crossing.pending
    nse_partition  PASS bench 16 of 16 (649 s), coverage 3 of 3 (100% lines and branches), mutants 2 of 2
                   (93.3% all, 85.0% control; survivors 18 and 100 as in run function-02)
    nse_partition_sat  PASS bench 16 of 16 (690 s), coverage 3 of 3, mutants 2 of 2 (survivors 21 and 102,
                   the same two as in the base partition)

Survivor 10 re-sends the configuration without end, so a new write waits for the flip in flight and takes effect
later than the interface specification (Windows) allows; the bench did not check that bound exactly. The ``ring`` run
now ends with six ``CONTROL`` writes of enable 1 while no window runs and six ``WINDOW_LENGTH`` writes aimed at the
last ring edge that meets the bound before a window starts, each at another phase of ``ring_clk`` against ``clk``, and
holds each to 2 ``ring_clk`` and 6 ``clk`` cycles (15.46 ns) after its last byte (commit a49d9cb). On the RTL the
enable writes take effect 12.7 to 13.5 ns after the last byte; on the mutant five of six are late (up to 23.2 ns) and
one length write lands a window late. The same sign-off run again (folder ``fn-top2``)::

    PASS  bench        16 of 16 items passed, 499 s
    PASS  coverage     3 of 3 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 1132 s      (no survivor in the top's sample)

The length check is pass or fail only, it does not measure the exact latency, and after the first late length write
the bench stops aiming further writes.

Negative cases
--------------

``tb/negative.sh`` has two new cases, run with the cases that touch the crossing (``JOBS=3 bash tb/negative.sh
crossing_unacknowledged config_resend status_toggle status_seen status_late saturate_send saturate_clear_reset``)::

    negative: ring_reset fails as it must: BENCH FAIL ... ring reset released 25 cycles before window_done: WINDOW_COUNT 0 (expected 40), STATUS 0 (expected 2), SYMBOL_COUNT 0 (expected 90560)
    negative: ring fails as it must: BENCH FAIL ... CONTROL write with its last byte 0.136 ns after a clk edge: the first window starts in cycle 82130, which opens 18.064 ns after the last byte, over the bound of 15.460 ns
    negative: cut fails as it must: BENCH FAIL [223871 ring cycle 44] ring_out_data is 0x00, expected 0x01      (status_toggle, status_seen)
    negative: cut fails as it must: BENCH FAIL [2208871 ring cycle 441] ring_out_data is 0x00, expected 0x01     (status_late)
    negative: saturate fails as it must: BENCH FAIL ... PART_STATUS at hop 4 reads 0x000000c1 right after a clear, expected 0x000000f1 until the next copy      (saturate_send)
    negative: saturate fails as it must: BENCH FAIL ... PART_STATUS at hop 3 reads 0x00000001 after ring resets 2 ring cycles apart, expected 0x000000f1      (saturate_clear_reset)

All seven end as they must (exit 0). The other negative cases touch no crossing and were not run again.
