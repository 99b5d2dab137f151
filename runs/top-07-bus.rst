Soft-bit bus over the partitions
================================

Run ``top-06`` carried the 513 bus bits along the strip, which had to be 39.85 um tall, and left two end bays of 35.6 um with only filler. This run moves the bus over the partitions on M6, as the requirements draw it, and rebuilds the top's floorplan, grid and clock plan from commit e9500d5 (flow), with the top synthesized from the RTL before the partition's ``rst`` register (commit 74faf5b), so its database is a trial of the floorplan and clock plan. It reached the clock tree; it was not routed.

Floorplan
---------

The strip is now set by its own wires (``TOP_STRIP`` = 30 um of rows) instead of by its cells::

    floorplan: die 440.262 x 275.130 um, aspect 1.600
    floorplan: strip rows 30.13 um high, 8.66 um of it filled by all top cells
    floorplan: channels 12.00 um, end bays 27.82 um wide
    pins: soft-bit in, 513 pins on the west edge from 2.320 to 272.848 um on 3346 clear tracks
    pins: soft-bit out, 513 pins on the east edge from 2.320 to 272.848 um on 3346 clear tracks

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-05``
     - ``top-07``
   * - die
     - 455.814 x 284.850 um (129,839 um2)
     - 440.262 x 275.130 um (121,124 um2, goal 124,000)
   * - strip rows
     - 39.85 um
     - 30.13 um
   * - end bays
     - 35.6 um, filler only
     - 27.8 um, bus stages 1 and 3
   * - nets across the strip near x = 270 um
     - 1,333 (run ``top-03``, 477 from the bus)
     - 672 (40 of them bus bits whose pins lie at the strip's height)

The net counts of this run are from a script of the session on the placed database (nets whose pins lie on both sides of the cut and whose pin box reaches the strip rows), so they count a little more than the nets that really run in the strip.

Placement
---------

Global placement kept each stage in its fence (west bay, middle channel, east bay). Ahead of detailed placement the new hook puts every stage flop, and the inverter behind its QN, in the row of its bit's pins, drops the stage fences (the legalizer kept the port buffers out of the fenced bays, DPL-0036 on the first try), and after it holds the flops FIRM::

    softbit place: 1539 flops moved to their bit's row, by 0.30 um at the median and 2.98 um at most
    softbit fix: 1539 stage flops held, 1.18 um from their pin's height at most

The detailed placement step was run again alone after that fix, from the same global placement. Setup at placement, estimated wires, before the tree: -104.4 ps, TNS -966 ps, in the divider (``divide_index`` to ``numerator``), which the tree stage's repair takes on.

.. image:: img/top-07-placed.png

A global route of the placed database (a session of its own with the flow's layer adjustments, before the tree and repair) ended without overflow after four extra rounds, in 56 s::

    M2             1087728        151039           13.89%             0 /  0 /  0
    M4             1056392        169918           16.08%             0 /  0 /  0
    M6             1379104        330016           23.93%             0 /  0 /  0
    Total          8164306        963015           11.80%             0 /  0 /  0

Clock tree
----------

The tree stage ran outside make on this placement (``do-cts`` with the flow's settings, eight threads). Its first attempt stopped in repair with EST-0104 (inconsistent parasitics state), because the new removal of cells without a load came after the last estimate; the stage now estimates again after the removal. With the bus stages over the whole core height the top's registers sit at 462 ps mean at SS (370 in run ``top-05``), and the leaf equalization added 825 and then 256 delay buffers::

    cts finish: clk registers from 442.2 to 478.7 ps at SS, mean 462.0 ps
    cts finish: 16 lockup latches given a clock buffer of their own
    cts finish: clk at slow, partition pins 229.1 to 231.8 ps (skew 2.6), partition registers 502.0 ps, top registers 529.7 ps, difference 27.6 ps
    cts finish: clk at fast, partition pins 154.8 to 157.2 ps (skew 2.4), partition registers 324.5 ps, top registers 310.0 ps, difference -14.5 ps
    cts finish: 546 buffers and inverters without a load removed
    [INFO RSZ-0046] Found 1951 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4577 hold buffers.
    cts finish: after repair
    worst slack max -2.74
    worst slack min -0.22

The balance across a partition port is 27.6 ps at SS and -14.5 ps at FF with the BUFx8 chain (10.7 and -18.7 ps with the BUFx2 chain of run ``top-05``); the spread between the corners is 42 ps against 29 before, so a chain of lightly loaded BUFx8 tracks the partition's tree worse, as review row R16 expected.

The removal counted the tree builder's dummy loads (``clkload*``, whose output is open on purpose) as cells without a load: every one of the names it printed was such a load. The removal now leaves a cell whose output has no net, so it takes only buffers that drive a net with no other pin. The repair figures above are therefore for a tree without its dummy loads.

Hold buffers of the tree stage, counted by the register that each chain ends on (a script of the session on the tree database), against 5,771 in all stages of run ``top-05``:

.. list-table::
   :header-rows: 1

   * - Registers at the end of the chain
     - Hold buffers
   * - ``u_softbit_west/out_data`` (first bus stage, behind the ``softbit_in_*`` ports)
     - 858
   * - ``u_drain_combiner/return_*`` (behind the partitions' drain ports)
     - 535
   * - ``u_top_regs/u_results_crossing``
     - 193
   * - fit engine result, partial and divider registers (the eleven largest groups)
     - 626
   * - tap registers (``u_tap_*``)
     - under 30 a column
   * - all hold buffers in the tree database (4,577 inserted)
     - 4,411

The tap registers, clocked 15 ps early, now need few buffers; the first bus stage meets the tap's case at its port inputs, so the flow now clocks it 15 ps early as well.

Not done
--------

Routing, extraction and sign-off of this floorplan; the IR drop of the new grid with the M8 sources; the hold-buffer count after repair; the partition's new tree, grid and views. Every sign-off item of ``top-06`` stays in ``signoff/pending`` with its figure until the top is routed again.
