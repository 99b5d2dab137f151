Hand-off views, first run
=========================

This run brings up ``make handoff`` on the last routed databases, ahead of the rebuilt partition and top. It read the top's final database and netlist of run ``top-05`` and the partition's final GDS, netlist and views of run ``partition-08``. The top's database came without its GDS, so the GDS was written from it by the flow's own GDS step (``do-gds`` on a DEF written from the database, with the partition's GDS in ``ADDITIONAL_GDS``). The flow files are those of commit 1b039f8 with the uncommitted hand-off scripts, and every tool ran on one thread.

::

    make handoff HANDOFF_RUN=handoff-01 HANDOFF_TOP_RUN=top-05 HANDOFF_TOP_COMMIT=6cfb850 \
      HANDOFF_PARTITION_RUN=partition-08 HANDOFF_PARTITION_COMMIT=9e9c382

The base revision's folder was written and passed its manifest check::

    handoff gds: PASS nse_partition merged, 126 cells and 370799 shapes equal to the partition GDS, 8 copies placed
    handoff check: clock-to-output at most 987.4 ps at SS, 748.9 ps at TT, 613.2 ps at FF
    handoff check: base: 15 of 15 files match the manifest, 0 misses

The saturating revision stopped, because its partition has no databases yet::

    handoff: sat: stopped, the revision's databases are not built; missing: build/nse_partition_sat/final.gds
      build/nse_partition_sat/final.v build/nse_partition_sat/views/nse_partition.lef ...

so ``make handoff`` exits with an error until the saturating revision's partition and its views are built.

.. list-table::
   :header-rows: 1

   * - Step, one thread
     - Time, first pass
     - Time, ``make handoff``
   * - Abstract and the partition's pins in the top database
     - 8 s
     - 11 s
   * - GDS merge and its check
     - 25 s
     - 31 s
   * - View at SS (extraction, SPEF, timing model)
     - 109 s
     - 114 s
   * - View at TT
     - 116 s
     - 99 s
   * - View at FF
     - 100 s
     - 96 s
   * - ``func`` and ``shift`` constraints, SS, TT and FF loaded
     - 143 s and 115 s
     - 134 s and 110 s
   * - whole base folder, with checksums
     - about 10 minutes
     - about 10 minutes

The first pass was ``make handoff-base`` before the pin check was added, and both passes gave the figures below. The abstract is now written first, and the revision's partition abstract is held against the partition's pins in the top's database before anything else is made::

    handoff pins: PASS 323 pin shapes and the outline of build/nse_partition/views/nse_partition.lef equal those the top was built with

Views
-----

Each view was written in a session with only its corner's Liberty loaded, from the view constraints (two clocks, the crossing and reset bounds, no driving cell). Delays are read at a 4 fF load. The arrivals at the top's registers are those of the same session, with the mean as the port budgets count it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` at the top's 5,768 registers, mean and range
     - 471.2 ps, 466.3 to 508.7 ps
     - 356.8 ps, 347.6 to 388.6 ps
     - 290.0 ps, 278.0 to 318.6 ps
   * - ``ring_clk`` at the top's 348 registers, mean and range
     - 273.6 ps, 259.5 to 291.0 ps
     - 211.7 ps, 199.5 to 229.5 ps
     - 176.8 ps, 166.0 to 194.8 ps
   * - ``clk`` clock tree path in the view, min to max
     - 180.8 to 201.5 ps
     - 147.5 to 169.4 ps
     - 128.7 to 149.3 ps
   * - ``ring_clk`` clock tree path in the view
     - 195.7 to 397.2 ps
     - 145.5 to 323.0 ps
     - 122.9 to 281.4 ps
   * - ``clk`` to output
     - 574.0 to 764.3 ps
     - 428.1 to 605.2 ps
     - 342.0 to 512.8 ps
   * - ``ring_clk`` to output
     - 511.1 to 569.7 ps
     - 396.7 to 456.8 ps
     - 330.2 to 391.5 ps
   * - hold at the ``clk`` inputs, largest (``tap_data[276]``)
     - 456.3 ps
     - 344.3 ps
     - 279.9 ps

Every arc counts from the clock port, so the insertion delay is inside the setup, hold and clock-to-output figures. The clock tree path that ``write_timing_model`` writes for ``clk`` lies about 270 ps below the registers' arrival at SS. It matches the arrival at the eight partitions' ``clk`` pins, 182.9 to 195.4 ps at SS in a session of its own on the same SPEF, so the model takes the hardened partitions as the clock's sinks and leaves out the 270 ps inside them and the top's own registers. The integration notes therefore give the registers' arrival as the figure to balance against.

The constraints of each mode were written with ``write_sdc`` after the committed constraints were read with all three corners loaded, so each port budget names one register near the mean at every corner (``u_fit_engine/power_amplitude[25]`` for ``clk`` and ``u_top_regs/ring_nli_amplitude[28]`` for ``ring_clk``). The three SPEF files of the top differ only in their headers' dates, because the kit has one set of extraction rules.

Saturating revision on a stand-in
---------------------------------

The revision's path was tried with a copy of the base partition's final database in place of the saturating one, written to a folder of its own (``build/trial/handoff``), so that no ``sat`` folder holds base data. ``make handoff-sat-views`` wrote its views in 4 min 45 s, and they equal the views of run ``partition-08`` byte for byte. ``make handoff-sat`` then held the abstract against the partition in the top's database, merged, timed and checked the folder in about 12 minutes::

    handoff pins: PASS 323 pin shapes and the outline of build/trial/sat_partition/views/nse_partition.lef equal those the top was built with
    handoff check: sat: 15 of 15 files match the manifest, 0 misses

Its LEF, three Liberty views and two SDC files equal those of the base folder byte for byte, so the ``[[rebuilt]]`` comparison of committed views holds for a rebuild from unchanged databases.

Negative cases
--------------

``make handoff-check-bad`` ran each check on a broken copy, and each of the eight failed as it must (about 20 s)::

    caught: handoff check: FAIL nse_top_SS.lib has sha256 59e9d1633267fbf3, the manifest 8c99f1a56b888b6f
    caught: handoff check: FAIL nse_partition.v is listed and missing
    caught: handoff check: FAIL notes.txt is in the folder and not in the manifest
    caught: handoff check: FAIL clock-to-output does not fall from SS to FF: SS 987.4 ps, TT 748.9 ps, FF 987.4 ps
    caught: handoff pins: FAIL in the top database, not in build/handoff/bad/moved_pin.lef: PIN clk M5 51.696 119.100 51.720 119.340
    caught: handoff: bad: stopped, build/handoff/bad/driven.sdc sets a driving cell, which the views must not carry
    caught: handoff: bad: stopped, the revision's databases are not built; missing: ...

The moved pin is the partition's ``clk`` one M5 track east in a copy of its abstract. A top GDS whose partition cell is empty, as the flow writes it before the partition's views exist, is caught by the GDS check::

    caught: handoff gds: FAIL 125 of 126 cells of the partition GDS are not under nse_partition (AND2x2_ASAP7_75t_L, ...)

Not checked
-----------

The views were not read back into a timing run of their own against flat timing, and the sign-off run was not made with the ``[[rebuilt]]`` entries, since no view is committed yet. The abstract is of the old floorplan of run ``top-05``, whose pins differ from the current flow's. The saturating revision has no folder.
