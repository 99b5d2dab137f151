Run top-20: the top laid out with the new reset control
=======================================================

Commit 4915b7a (RTL) with the top flow of commit bc1ec96, ``make top-eco TOP_CORES=7`` from an empty build folder on
the committed partition views, then ``make top-final TOP_CORES=7`` once the partition of run ``partition-30`` had
its GDS. The full sign-off ran with ``signoff run signoff/nse_top.toml -j 6 --record --out build/signoff/top-full``
at commit 6ef9cad.

Changes against run top-19
--------------------------

The tree stage holds ring, soft-bit and scan inputs 25 ps and tap inputs 55 ps past their hold budget (45 ps before),
because the shift-mode hold misses of run ``top-19`` lay at those inputs. It also gives drive 4 to the 771 inverters
and buffers of drive 2 or less that drive nets over 80 um, against the slew misses at the soft-bit west repeaters.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 293 s
     - 3,762 hold buffers; setup +18.13 ps, hold -3.70 ps on the flow constraints with the margins above
   * - routing
     - 3,823 s
     - global route 699,594 um without overflow; detailed route 9,154 / 1,021 / 537 / 22 / 0 violations
   * - routed repair
     - 210 s
     - 3 slew drivers to SLVT, 7 data cells to RVT; setup +18.5 ps at SS, hold +2.5 ps at FF
   * - finish
     - 252 s
     - final database, netlist and GDS with the partition merged

Sign-off
--------

::

    SIGNOFF FAIL nse_top (not signed off): 24 passed; failed: crossings, power, ir, clocks, levels; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - top-19
     - top-20
   * - setup at SS
     - +6.9 ps
     - +28.2 ps (``tap_data[708]``)
   * - hold, func, at FF
     - +2.4 ps
     - +2.5 ps
   * - hold, shift, at TT and FF
     - -1.4 and -11.0 ps
     - +10.4 and +0.5 ps (met)
   * - slew at SS
     - 4 pins, 394.5 ps
     - 1 pin, 342.3 ps at ``input34/A`` (open, pending)
   * - port-register skew at FF
     - met
     - 47.9 ps against 45.45 ps (failed)

What failed or was not judged:

* ``crossings``: the new synchronizer of the ``ring_clk`` side's reset request into ``clk`` had no ``[[crossing]]``
  entry. The entry is added (scheme ``reset``) in both tops' configurations after this run; the check was not run
  again.
* ``power``, ``ir`` and ``levels`` ended in an error, because the partition's sign-off (run ``partition-30``) had not
  yet written its report when they started. They were not judged in this run; the top's grid is that of run
  ``top-19`` (IR 1.775% and 1.783% there).
* ``clocks``: port-register skew at FF, 47.9 ps at ``u_softbit_west/out_data[508]`` (49 of 1,756 registers over).
  Listed in ``signoff/pending``; its cause was not examined.
* ``electrical``: one slew pin at the input buffer of ``ring_in_data[2]``, placed in the strip about 165 um from its
  port, open on its pending row.

Layout picture: ``runs/img/top-20-final.png``. The saturating revision's top, its partition's sign-off and its
hand-off views were not made from this run: the revision's ECO (run ``partition-31-sat``) was still in its hold round
when the session ended.
