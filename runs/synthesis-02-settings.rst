Synthesis settings of the top
=============================

Both levels synthesize with ``SYNTH_ARGS = -noabc``, no adder map, every module kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) and the flow's default carry map. Earlier records called this mapping "without ABC". The synthesis log of the top shows otherwise. ``-noabc`` only removes the generic ``abc`` call (and the ``opt -fast`` after it) from the ``fine`` step of yosys's ``synth`` command, so step 7 of the log goes from ``techmap`` and ``opt -fast`` straight to the hierarchy check and the statistics. After ``dfflibmap`` the flow's own script then maps the logic of every kept module with ABC on the ASAP7 Liberty:

::

    abc -script /opt/orfs/flow/scripts/abc_speed.script -liberty .../asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz ... -D 909
    13. Executing ABC pass (technology mapping using ABC).
    13.3. Extracting gate netlist of module `\nse_divider$nse_top.u_fit_engine.u_divider' to `<abc-temp-dir>/input.blif'..

The partition's log has the same call. So both levels are mapped by ABC with the speed script at a 909 ps target. Because ``SYNTH_OPERATIONS_ARGS`` is empty, the flow also adds its Kogge-Stone map for ``$lcu`` (step 7.4.2 reads ``lcu_kogge_stone.v``), so every adder and comparator gets a Kogge-Stone prefix tree.

Trials
------

The top's synthesis and floorplan were run three times in a scratch build folder with ``make top-synth`` and ``make top-floorplan`` (``TOP_CORES=2``), with the trial setting given on the make command line and the committed ``flow/nse_top/config.mk`` unchanged. The settings were:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Reason
   * - ``base``
     - as committed
     - reference, and the same netlist as the main build (27,190 cells in both)
   * - ``area``
     - ``ABC_AREA = 1``
     - the top has timing to spare outside the divider, so the ABC area script should cost little
   * - ``area-bk``
     - ``ABC_AREA = 1`` and ``SYNTH_OPERATIONS_ARGS = -booth``
     - a non-empty ``SYNTH_OPERATIONS_ARGS`` drops the Kogge-Stone map, so the adders take yosys's Brent-Kung map, which has about half the prefix cells. ``-booth`` itself changes nothing here, because the top's RTL has no multiply operator.

Worst setup slack was measured on each ``2_floorplan.odb`` after the floorplan's own setup repair, at SS with the partition's SS view, the floorplan SDC and no wire parasitics, by endpoint unit. For ``base`` the floorplan's repair started at -171.8 ps (wire load, divider register ``numerator[83]``) and ended at +13.3 ps after 41 resizes. The two area trials had no endpoint to repair (``RSZ-0098 No setup violations found``).

Cell counts
-----------

Counts are from ``synth_stat.txt`` (cells, with the flops of each unit in parentheses).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``base``
     - ``area``
     - ``area-bk``
   * - drain combiner
     - 10,230 (1,883)
     - 14,628
     - 10,175
   * - fit engine without divider and multiplier
     - 5,211 (913)
     - 6,077
     - 4,862
   * - divider
     - 2,232 (238)
     - 3,285
     - 2,032
   * - multiplier
     - 1,500 (136)
     - 1,419
     - 1,040
   * - soft-bit stages (three)
     - 3,084 (1,539)
     - 3,084
     - 3,084
   * - tap registers (eight)
     - 1,472 (728)
     - 1,472
     - 1,472
   * - ring node, register bank and crossings
     - 2,902 (571)
     - 3,192
     - 3,218
   * - window control
     - 506 (92)
     - 541
     - 503
   * - reset control
     - 53 (16)
     - 62
     - 62
   * - total
     - 27,190 (6,116)
     - 33,760
     - 26,448
   * - of them buffers
     - 1,986
     - 1,208
     - 1,176
   * - cell area
     - 3,775 um2
     - 4,304 um2
     - 3,645 um2
   * - core area at the floorplan
     - 126,658 um2
     - 131,071 um2
     - 125,687 um2

Worst slack at the floorplan
----------------------------

.. list-table::
   :header-rows: 1

   * - Endpoints in
     - ``base``
     - ``area``
     - ``area-bk``
   * - divider
     - -9.1 ps
     - +263.8 ps
     - +148.2 ps
   * - fit engine, rest
     - +38.7 ps
     - +366.0 ps
     - +246.2 ps
   * - drain combiner
     - +178.2 ps
     - +389.5 ps
     - +373.5 ps
   * - multiplier
     - +341.1 ps
     - +410.0 ps
     - +411.8 ps
   * - tap registers
     - +354.9 ps
     - +334.4 ps
     - +334.1 ps
   * - soft-bit stages
     - +420.1 ps
     - +410.5 ps
     - +410.5 ps

The area script did not save area on this RTL. It maps with ``map -B 0.9`` on a structurally hashed netlist, and the Kogge-Stone trees came out as many more small gates (the drain combiner grew by 43%). Its paths are much shorter than those of the speed script, which runs five rounds of SOP balancing (``&if -g``) and ``&nf`` mapping before the same buffering and sizing. The speed script's 1,986 buffers fall to about 1,200 under either area trial. With the Brent-Kung map the count falls below the reference in every unit that holds adders, and the divider keeps 148 ps.

Recommendation
--------------

For the top, set ``ABC_AREA = 1`` and ``SYNTH_OPERATIONS_ARGS = -booth`` in the synthesis section of its settings. It gives 742 fewer cells (2.7%), 3.5% less cell area and a positive slack of 148 ps in the divider, where the committed settings need repair at the floorplan to reach +13 ps. It does not bring the top near its estimate of 15,000 cells, because 6,116 flops and the adder trees of the drain combiner stay.

For the partition, whose routed setup slack is +6.2 ps at SS, keep the committed settings until a trial of ``ABC_AREA = 1`` with the Kogge-Stone map kept has been run through placement. The top's trials suggest that the area script shortens paths on this library, but the partition was not synthesized here. Keep ``-noabc`` at both levels. It only skips a generic pre-mapping that the Liberty mapping redoes.

Not done: placement, clock tree and routing of either trial, hold buffers (5,771 in run ``top-05``), and any trial of the partition. The floorplan slack has no wire parasitics, so it ranks the settings and does not predict the routed slack.
