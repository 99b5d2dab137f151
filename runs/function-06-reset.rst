Run function-06: the flag clear taken again after a minimum ring reset
=====================================================================

Commits 4915b7a (reset control, specification) and 336c689 (bench), on the saturating revision. The bench was built
by Verilator outside sign-off (``-O1``, as ``tb/negative.sh`` builds it) on the reset control of commit 73c636a and on
the new one, and run with ``+test=flag_reset`` alone and with ``+test=saturate``, which ends with it.

Cause
-----

The ``ring_clk`` side's crossing reset starts on about the third ``ring_clk`` edge after a pin falls and clears the
toggles one edge later, up to 25 ns after the fall. The ``clk`` side's crossing reset followed the pins alone and
ended about 4 ``clk`` edges after the rise. With a ring reset of the minimum 20 ns that falls just after a
``ring_clk`` edge, the ``clk`` side had already left reset when the ``ring_clk`` side cleared the flag clear's toggle.
Its receiver saw the toggle differ from its last-seen flop and loaded the hold register, which still held the last
clear's bits, so an overflow flag set after that clear was cleared again.

Fix
---

The ``ring_clk`` side's reset request is passed through a two-stage synchronizer into ``clk``, and the ``clk`` side
holds its crossing reset, which still starts from both pins, until that request has ended. The ``clk`` side is then
in reset before the ``ring_clk`` side clears its toggles and stays in reset until after, at any phase. The version of
commit bc1ec96, in which the ``clk`` side followed the request alone, hung the ``ring_reset`` run: a configuration
written as a ring reset began was taken, and a window of 262,144 cycles started.

Tests
-----

``flag_reset`` sets a lane's flag in a window of 66,136 cycles, clears it with two writes of 1 about 1,100 cycles in,
lets the lane overflow again and then applies a ring reset of 20 ns falling 0.03 to 2.0 ns after a ``ring_clk`` edge,
reading ``PART_STATUS`` after the next two window ends. It runs seven such trials. The sign-off bench allows twelve
runs, so the ``saturate`` run ends with it (both resets as in the middle of a run, in place of the power-on).

.. list-table::
   :header-rows: 1

   * - Run
     - Reset control of 73c636a
     - Reset control of 4915b7a
   * - ``flag_reset`` alone
     - fails at 0.03, 0.2, 0.45 and 0.7 ns (hop 1 reads ``0x000000e1``, expected ``0x000000f1``), keeps the flag at
       1.0, 1.5 and 2.0 ns; 15.5 s
     - passes, 530,139 cycles, 10.0 s
   * - ``saturate`` (ends with ``flag_reset``)
     - fails at 0.03, 0.2 and 0.45 ns, keeps the flag at 0.7 to 2.0 ns
     - passes, 916,178 cycles, 22.2 s

The ``clk`` phase of each trial differs between the two runs, which is why 0.7 ns loses the flag in one and not in
the other. The negative case ``crossing_reset_apart`` (``make bench-negative``) puts the old equation of the ``clk``
side's crossing reset back into a copy and requires ``flag_reset`` to fail. The four-state reset check
(``scripts/check_reset_x.sh``) passes on the new reset control.
