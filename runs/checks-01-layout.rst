Own checks of the layout, first runs
====================================

This run brings up the project's own checks of the layout (``make check-scan``, ``check-flat-timing`` and ``check-targets``, described in the verification guide) and takes them as far as the databases allow. The partition was checked on its final database of run ``partition-08``, ``build/nse_partition/final.odb`` written at 00:00 on 2026-12-24 (SHA-256 beginning ``099191ca1e759f6c``). Its netlist and SPEF were extracted at 00:06 and serve every partition figure here. The partition was written again at 01:01 (``2ea8c813f39a3572``), and only the targets session of 02:22 read that database, with the SPEF of 00:00. The top had not finished routing by the end of the run, so it was checked on its clock-tree database, ``build/nse_top/cts.odb`` (written at 01:13, scan stitched), with parasitics estimated from placement. Every top figure below is therefore an estimate from that database, and none is a final figure. The checks were developed on the clock-tree databases of 22:54 (partition) and 23:14 (top), which make the first column of the table at the end.

Scan flush
----------

Both partition chains and all sixteen top chains pass. The walk finds every scan flop on a chain (3,088 in the partition, 30,820 in the top with its eight partition copies), and the flush sees each stream leave ``scan_out`` after exactly the walk's flop count, inverted where the count is odd::

    scan_partition: PASS scan_partition_chain0  pattern out after 1544 cycles, not inverted, walk gives 1544 flops, not inverted
    scan_top: PASS scan_top_chain0  pattern out after 1925 cycles, inverted, walk gives 1925 flops, inverted
    scan_top: PASS scan_top_chain15  pattern out after 1927 cycles, inverted, walk gives 1927 flops, inverted

The top netlist that ``write_verilog`` gives is not legal Verilog. The delay chains of the top's clock tree finish (``delay_chain`` in ``flow/nse_top/cts_finish.tcl``) give each buffer and its output net the same name, so 828 cells share a name with a net (1,497 in the database of 23:14), and Verilator refuses the file::

    %Error: nse_top.v:37371:20: Unsupported in C: Instance has the same name as variable: 'clk_leaf_delay_1040'
    scan_top: MISS scan_top_netlist  0 nets named like a port that they are not on (), 828 cells named like a net (clk_leaf_delay_1 ...)

The check renames those cells in its own copy before the simulation and reports the netlist as a miss. The partition netlist is clean. In the development database of the floorplan stage a net named ``scan_out[1]`` was left off its port by the stitch, and the flush measured that chain as one cycle long. The check now names such nets, and none is left in the final partition.

Building the flush took 211 s for the partition and 448 s for the top on two threads, with the partition built once as a hierarchical block. The simulation takes seconds.

Flat timing
-----------

The partition's own sessions, on its extracted SPEF, give the figures against which flat hold is compared:

.. list-table::
   :header-rows: 1

   * - Partition alone
     - Setup
     - Hold
   * - ``func`` at SS
     - +6.2 ps
     - +14.6 ps
   * - ``shift`` at SS
     - +714.1 ps
     - +30.5 ps
   * - ``func`` at FF
     - +133.4 ps
     - +2.2 ps
   * - ``shift`` at FF
     - +792.6 ps
     - +9.4 ps

The top sessions ran in ``func`` mode only, at SS and FF, on the top's clock-tree database with the partition's extracted SPEF read for each of the eight copies (run by ``flat_timing.sh`` with ``FLAT_MODES=func``, two sessions at once on two threads each, about eight minutes a session). Before hold repair at the top, with the top's wires estimated, the design misses hold at the top's input registers and across the partition boundary:

.. list-table::
   :header-rows: 1

   * - Top ``func``, estimated
     - SS
     - FF
   * - Worst setup
     - -7.3 ps
     - +177.9 ps
   * - Worst hold
     - -29.4 ps (``u_softbit_west/out_data[72]``, an input register)
     - -32.6 ps
   * - Worst setup through a partition pin
     - +37.8 ps, ``u_reset_ctrl/rst`` to the clock gate enable of ``u_lag_correlator`` in ``u_part_y0``
     - +342.4 ps
   * - Worst hold through a partition pin
     - -13.9 ps, ``u_part_x1/drain_sum[27]`` to ``u_drain_combiner/return_high[27]``
     - -18.5 ps
   * - Worst hold inside a copy, flat against alone
     - +22.0 ps against +14.6 ps
     - +2.2 ps against +2.2 ps

The worst hold inside a copy equals the partition's own at FF, so the 4 to 6 ps that flat timing costs elsewhere did not show here. At SS the partition's own worst hold is a path from an input port, which flat timing counts as a boundary path. The parasitics item misses on this database: 1,721 top drivers have no parasitics, because the estimate leaves out the top's clock nets, and 829 are partly annotated. Whether the partly annotated nets are the boundary nets, which both SPEFs reach, must be seen on the extracted top.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Database
     - Verdict
   * - ``targets_partition_utilization``
     - 51.88% (4,243 um2 over 8,179 um2)
     - partition
     - PASS
   * - ``targets_slvt_partition``, ``_top``, ``_share``
     - 143 of 35,844, 169 of 35,128, 1,313 of 321,880 (0.4%)
     - partition, top tree
     - PASS
   * - ``targets_top_aspect``
     - 435.94 x 272.43 um, 1.600
     - top tree
     - PASS
   * - ``targets_top_channels``
     - all six 11.99 um
     - top tree
     - PASS
   * - ``targets_softbit_latency``
     - 513 of 513 bits in 3 cycles, stages at x 12, 218 and 423 um
     - top tree
     - PASS
   * - ``targets_insertion_ss``
     - 306.1 ps mean (251.4 to 372.7)
     - partition, extracted
     - MISS
   * - ``targets_port_skew_ss``
     - 101.5 ps at ``u_part_x2/rst``, 84.9 ps at ``u_part_x3/drain_sum[14]`` without the resets
     - top tree, estimated
     - MISS
   * - ``targets_port_skew_ff``
     - 64.8 ps, 41.5 ps without the resets
     - top tree, estimated
     - MISS
   * - ``targets_ir_partition_VDD``, ``VSS``
     - 1.719%, 1.849% (68.0 mW a copy)
     - partition, extracted
     - MISS
   * - ``targets_ir_top_VDD``, ``VSS``
     - 4.385%, 4.191% (585.7 mW)
     - top tree, estimated
     - MISS
   * - ``targets_ir_total_VDD``, ``VSS``
     - 6.104%, 6.040%
     - both
     - MISS

The drops are vectorless estimates at TT. With the register files at their Liberty figure (6.06 mW each, both clocks free-running) the partition drop is unchanged, because its worst point lies in the lag correlator (x 74.6 um, y 82.4 um), far from the register files, and the top reads 4.418% and 4.206%. ``analyze_power_grid`` attaches each partition copy's 97 mA at one node of the top grid, which makes the top figure pessimistic near the partitions. Every target that the top's routing can change must be measured again on its final database.

Negative cases
--------------

Each negative case was seen to fail for its planted fault. ``check-scan-bad`` ran on the final partition, the other two on the development databases::

    caught: broken_link: MISS scan_partition_chain0  no alignment (0 matches), walk gives 1544 flops, not inverted
    caught: missing_spef: MISS flat_setup_func_ss  no result: the check did not measure it
    caught: dropped_instance: MISS flat_top_parasitics_func_ss  39073 drivers without parasitics (u_part_x0 333, ..., u_part_x3 36499, ...)
    caught: wide_channel: MISS targets_top_channels  6 channels from 8.99 to 14.99 um, plan at most 12 um

In the development run each copy had about 330 drivers without parasitics, because the estimated SPEF left the tree's dummy loads out. The check now leaves out drivers that are on no net (330 ``clkload`` cells in the partition), and the final partition SPEF has none left.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Development (tree databases, estimated)
     - This run
   * - Scan chains passing
     - 2 of 2 and 16 of 16
     - 2 of 2 (final) and 16 of 16 (top tree)
   * - Top cells named like a net
     - 1,497
     - 828
   * - Flat worst setup / hold, ``func`` at SS
     - -303.7 ps / -150.1 ps
     - -7.3 ps / -29.4 ps
   * - Port skew at SS, ``clk``
     - 176.6 ps
     - 101.5 ps
   * - Partition insertion at SS
     - 324.0 ps
     - 306.1 ps
   * - Partition IR drop VDD / VSS
     - 1.489% / 1.402% (placement)
     - 1.719% / 1.849% (extracted)

Not checked
-----------

* The top's final database, so no top figure here is final, and the top SPEF was estimated, not extracted.
* The ``shift`` mode in flat timing, and ``make check-all`` as one run.
* The negative cases of flat timing and targets on the final databases; they ran on the development databases.
* Power from the workload, since the IR drop is vectorless, and current density.
* The register files' early clock branch, which the specification plans and no check here judges.
