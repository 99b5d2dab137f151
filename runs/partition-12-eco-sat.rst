Saturating revision as an ECO on the routed partition
=====================================================

This run builds the ECO stage ``make partition-eco-sat`` and takes it as far as detailed routing on the older routed partition (``/work/main`` build, RTL before the registered core reset). The rebuilt base partition was not ready in time, so the stage has not run on it, and no final database, GDS or netlist of the revision exists yet.

How the stage works
-------------------

The saturating RTL (``rtl/`` with the two modules of ``rtl/sat/``) is synthesized with the base partition's settings into ``build/nse_partition_sat/synth.v``. ``flow/nse_partition/eco_sat_patch.py`` then compares that netlist with a copy of the base final database, register by register. Both are simulated on 4,096 patterns (even odds, mostly 0, mostly 1), and every equality that the plan rests on is proved with ABC (``fraig``, then ``sat`` on each open claim). A claim with a counterexample is dropped and the plan is made again.

The plan keeps every base cell it can. A base net whose loads all want one new value is driven from that value (for example the bank write select that feeds 72 write-data and address gates in a lane), a gate of the same function keeps its place and only its inputs are rectified, and only what is left is copied from the synthesis. New registers keep their synthesized names as SDFH scan flops. Base gates left without loads are removed.

New cells are placed at the mean of their neighbours and legalized with every base cell LOCKED. Each new flop hangs on the nearest clock leaf that carries its clock and is put into the scan chain of its domain after the nearest base flop, never at a chain end. The nets the patch leaves alone are held as special nets with a copy of their wiring, so that ``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route`` take up only the touched nets. Without that, a detailed route from a fresh session read 327,164 guides and rerouted the whole partition.

Figures on the older base
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Older base (run here)
     - Rebuilt base, clock tree database (plan only)
   * - endpoints that differ, new registers
     - 882, 36
     - 583, 35
   * - cells added (flops, inverters)
     - 160 (36, 6)
     - 159 (35, 6)
   * - base cells removed, base pins reconnected
     - 14, 398
     - 22, 396
   * - base cells moved
     - 0
     - not placed
   * - claims proved by ABC
     - 3,921 of 3,921
     - 4,212 of 4,212

The older base lacks ``core_rst``, so its plan adds that flop and rewires the 299 endpoints of the old reset net to it. The plan on the rebuilt base was made on its clock tree database (``cts.odb``), whose netlist the routed database keeps apart from routing repairs.

Placement moved no base cell (largest displacement of a new cell 8.1 um). Holding left 259 nets to route. The first detailed route ended its first pass with 760 violations and then stayed at 20 shorts (3 on M2, 17 on M4) from iteration 6 to 11, while each stubborn-tile pass took 8 to 16 minutes on two threads, so it was stopped. A second route with ``SAT_ROUTE_ITERATIONS = 4`` was started but stopped in its pin access when work stopped.

What is open
------------

* The stage has not run on the rebuilt base partition, and ``build/nse_partition_sat/final.odb``, ``final.gds`` and ``final.v`` do not exist, so no ``signoff run`` of the revision's layout, equivalence, ``frozen`` or goal was made.
* The 20 shorts are not explained. They may come from router patches that the held copy of the wiring leaves out.
* The endpoint check (``make partition-sat-check``) and its failing case on the base (``partition-sat-check-bad``) were not run. Timing of the ECO database was not run.
* ``[frozen] except`` lists the new flops of the rebuilt base. The base cells that the ECO removes count against ``placement`` and are not listed, because their names are known only once the stage has run on that base.
* No timing repair is made on the new paths, and no hold buffer is added.
