Top synthesis and early sign-off
================================

The top was synthesized with ``make top-synth`` (ORFS yosys step, slang front end, hierarchy kept, DFFHQx4 and SLVT kept out, the flow-side clock gate) with the eight ``nse_partition`` instances as black boxes. The netlist then went through ``signoff run signoff/nse_top.toml -j 4 --early build/nse_top/synth.v``.

Synthesis
---------

The first netlist could not be read by sign-off. Slang writes each black-box partition with a parameter list made of the partition's local parameters and loop variables, and OpenSTA stops at the sized constants::

    [ERROR STA-0171] /work/main/build/nse_top/synth.v line 177228, syntax error

The ``top-synth`` recipe now strips that list from the ORFS netlist before it is copied, and fails if any partition instance still has one.

The top has 28,693 standard cells against the estimate of 15,000 and the ceiling of 30,000 in the limits. The soft-bit bus has exactly the 1,539 flops that were planned. The drain combiner and the fit engine account for 72% of the cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Buffers
   * - ``u_drain_combiner``
     - 10,833
     - 1,967
     - 573
   * - ``u_fit_engine`` (with divider 2,539 and multiplier 1,500)
     - 9,773
     - 1,375
     - 942
   * - ``u_softbit_west``, ``_middle``, ``_east``
     - 3,084
     - 1,539
     - 0
   * - ``u_top_regs`` (ring node and both crossings)
     - 2,902
     - 571
     - 495
   * - ``u_tap_x0`` to ``u_tap_y3``
     - 1,552
     - 768
     - 0
   * - ``u_window_ctrl``
     - 496
     - 92
     - 56
   * - ``u_reset_ctrl``
     - 53
     - 16
     - 0
   * - Total
     - 28,693
     - 6,328
     - 2,066

Cell area is 3,974 um2, of which 46% is flops.

Early sign-off
--------------

The first SDC gave the functional port budgets in both modes. The limits give those budgets for ``func`` only, so the ``sdc`` check failed in ``shift``. With the budgets in ``func`` only, ``constrained`` failed instead, because 1,283 inputs and 523 outputs had no delay in ``shift``::

    fail input_delay/shift: 1283 inputs have no set_input_delay: ring_in_data[0], ...
    fail output_delay/shift: 523 outputs have no set_output_delay: ring_out_data[0], ...

The shift SDC now gives every port 4.0 ns on each side, which is the tester rate already used for the scan ports. That passes ``constrained`` and leaves one item that the SDC cannot fix, because no ``[[timing.port]]`` entry gives a budget for the functional ports in ``shift``::

    fail input_delay/shift: ring_in_data[0], ... and 1280 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)

A scratch copy of the configuration with one more entry (``name = "*"``, ``modes = ["shift"]``, ``input_ns`` and ``output_ns`` of ``[0.0, 4.0]``) gave SIGNOFF PARTIAL on the same netlist and SDC. That entry is now in ``signoff/nse_top.toml``, and the early run on the LAGS 2 netlist gives SIGNOFF PARTIAL (run ``top-02``).

.. list-table::
   :header-rows: 1

   * - Run
     - lock
     - sdc
     - constrained
     - exceptions
     - Verdict
   * - Raw netlist
     - pass
     - error
     - error
     - error
     - FAIL
   * - Budgets in both modes
     - pass
     - fail (shift)
     - pass
     - pass
     - FAIL
   * - Budgets in ``func`` only
     - pass
     - pass
     - fail (shift)
     - pass
     - FAIL
   * - 4.0 ns on every port in ``shift``
     - pass
     - fail (shift)
     - pass
     - pass
     - FAIL
   * - Same, with the extra ``[[timing.port]]`` entry
     - pass
     - pass
     - pass
     - pass
     - PARTIAL

Not checked
-----------

The partition has no Liberty yet, so no path into or out of it was judged, and the two ``set_false_path -setup`` lines on the scan ports in ``func`` match no path yet. The scan chains are not stitched, so the 16 ``scan_out`` ports have no driver. Slack, clocks, crossings and everything after layout were not run.
