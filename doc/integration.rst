Tubesnout-NSE integration notes
===============================

``nse_top`` is delivered to the chip as one hard macro in ASAP7. It holds eight hardened copies of ``nse_partition`` in two rows of four and a strip of top logic between them, runs its core at 1.1 GHz on ``clk`` and its register ring at 200 MHz on ``ring_clk``, and carries the 512-bit soft-bit bus straight across from the west edge to the east edge. You place it as a block, feed its M7 supply straps from the chip's M8, and time it with its Liberty views or flat with its netlists and parasitics.

The die is 440.262 x 275.130 um (121,124 um2), and the views of both revisions (run ``handoff-07``) are written from the final top of run ``top-21``, which does not sign off (see What was not checked). Take the outline, pins and timing from the abstract and views of the hand-off, never from this text.

Hand-off views
--------------

``make handoff`` writes one folder for each revision, ``build/handoff/base`` and ``build/handoff/sat``. It stops with a message that names the missing files when a revision's databases are not built, and when the revision's partition abstract differs in outline or pins from the partition in the top's database, because the top must then be built again. The saturating revision takes the base top with its own partition merged and timed, and ``make handoff-sat-views`` writes that partition's views from its final database first. Once the final databases are built, the small views (LEF, Liberty and SDC) are committed under ``views/base`` and ``views/sat``, and the sign-off run then compares them with the views just built.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``nse_top.gds``
     - the routed top with the partition's GDS merged into every copy
     - KLayout, which empties the partition cell of the top's GDS, reads the partition's GDS into it and checks that every cell under ``nse_partition`` equals the partition's own
   * - ``nse_top.lef``
     - abstract with the signal pins, the VDD and VSS straps on M7 as supply pins, and every layer that holds a shape as blocked
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - ``nse_top_SS.lib``, ``nse_top_TT.lib``, ``nse_top_FF.lib``
     - timing model at each corner
     - ``write_timing_model``, one OpenROAD session a corner with only that corner's Liberty loaded
   * - ``nse_top.v``, ``nse_partition.v``
     - netlists of the top (partitions as instances) and of the partition
     - the flow's final stage of each level
   * - ``nse_top_SS.spef`` and so on, ``nse_partition_SS.spef`` and so on
     - parasitics of each level at each corner
     - ``extract_parasitics`` in the view session of each level and corner
   * - ``nse_top.func.sdc``, ``nse_top.shift.sdc``
     - the constraints of each mode, with every expression resolved
     - ``write_sdc`` after the committed constraints are read with SS, TT and FF loaded
   * - ``manifest.json``
     - every file with its size, SHA-256 and the run and commit that made it, and the databases that the run read
     - ``make handoff``

You check a folder against its manifest with ``make handoff-check``. It fails on a changed, missing or unlisted file and on a Liberty view that is not at its own corner (0.63 V and 100 C at SS, 0.7 V and 25 C at TT, 0.77 V and 0 C at FF) or whose clock-to-output does not fall from SS to FF. It also fails on a signal input of a view without setup and hold against its clock, on a signal output without a clock-to-output arc, and on shift-mode constraints that cut or bound the paths between ``clk`` and ``ring_clk`` clock to clock, because in shift mode the scan chains hand over between them through lockup latches. The only exception between the two clocks in shift mode is a hold cut on the paths from the hold-register crossings' ``ring_clk`` registers, and from the register of the ``ring_clk`` side's crossing reset request, into ``clk`` registers, named by those registers: with ``scan_en`` high no flop uses its D pin, and the hand-offs keep their checks.

Each Liberty view is written from constraints that hold only the two clocks and the bounds of the crossings and resets (900 ps, no hold). They carry no uncertainty, derate, port delay or driving cell, so you apply your own. A driving cell on ``clk`` would be counted into every arc of the model, and a session with several corners loaded gives the fast view the slow clock-to-output, which hides hold at the chip. Every arc counts from the ``clk`` or ``ring_clk`` port and includes the block's own clock insertion delay.

The top's netlist and the saturating partition's hold RVT cells beside the LVT and SLVT ones, because their last hold misses were mended by swapping cells to their RVT twins (runs ``top-21`` and ``partition-33-sat``); the base partition of run ``partition-32`` has none. Read the RVT Liberty of each corner too when you time the block flat, and merge the kit's RVT layouts if you stream it from its DEF. The ASAP7 kit has one set of extraction rules, so the three SPEF files of a level carry the same parasitics. For flat timing you link ``nse_top.v`` with ``nse_partition.v``, read the top's SPEF and read the partition's SPEF once for each copy with ``-path`` (``u_part_x0`` to ``u_part_x3`` and ``u_part_y0`` to ``u_part_y3``). The SDC files are in ps and fF, and they name registers inside the block as the reference pins of the port budgets.

Ports
-----

Each budget below is the part of the period that your logic and wires outside the block may take, counted from the mean clock arrival at the block's own registers, and the block takes the rest. For hold, the block counts on at least 20 ps outside on an input and 0 ps on an output in ``func`` mode, and 0 ps on both in ``shift`` mode. Each port is modelled with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load (the block's limits).

.. list-table:: North edge, M7
   :header-rows: 1

   * - Port
     - Direction, width
     - Clock
     - ``func`` budget
     - ``shift`` budget
   * - ``tap_data``
     - in, 720
     - ``clk``
     - 455 ps, hold 20 ps
     - 4.0 ns, hold 0 ps
   * - ``tap_valid``
     - in, 1
     - ``clk``
     - 455 ps, hold 20 ps
     - 4.0 ns, hold 0 ps

The tap bits of each partition column lie above that column, X and Y together, in index order. ``tap_valid`` is at the middle of the edge.

.. list-table:: West and east edges, M6
   :header-rows: 1

   * - Port
     - Edge, direction, width
     - Clock
     - ``func`` budget
     - ``shift`` budget
   * - ``softbit_in_valid``, ``softbit_in_data``
     - west, in, 1 + 512
     - ``clk``
     - 410 ps, hold 20 ps
     - 4.0 ns, hold 0 ps
   * - ``softbit_out_valid``, ``softbit_out_data``
     - east, out, 1 + 512
     - ``clk``
     - 410 ps, hold 0 ps
     - 4.0 ns, hold 0 ps

The 513 bus pins of each side are spread over the whole height (2.320 to 272.848 um in run ``top-07``), valid first and then data in bit order, on M6 tracks clear of the block's M6 supply straps. Route each bit straight in from the west and out to the east on M6.

.. list-table:: South edge, M7, eight tracks apart around the middle of the edge
   :header-rows: 1

   * - Port
     - Direction, width
     - Clock or use
     - ``func`` budget
     - ``shift`` budget
   * - ``clk``
     - in, 1
     - core clock
     - 909 ps period
     - 10 ns period
   * - ``ring_clk``
     - in, 1
     - ring clock
     - 5.0 ns period
     - 10 ns period
   * - ``rst_n``, ``ring_rst_n``
     - in, 1 each
     - asynchronous
     - 900 ps from the pin to the synchronizers, no hold
     - 900 ps, no hold
   * - ``ring_in_valid``, ``ring_in_data``
     - in, 1 + 8
     - ``ring_clk``
     - 2.0 ns, hold 20 ps
     - 4.0 ns, hold 0 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - out, 1 + 8
     - ``ring_clk``
     - 2.0 ns, hold 0 ps
     - 4.0 ns, hold 0 ps
   * - ``window_done``
     - out, 1
     - ``clk``
     - 365 ps, hold 0 ps
     - 4.0 ns, hold 0 ps
   * - ``scan_in``
     - in, 16
     - ``clk``
     - hold 20 ps only
     - 4.0 ns, hold 0 ps
   * - ``scan_out``
     - out, 16
     - ``clk``
     - hold 0 ps only
     - 4.0 ns, hold 0 ps
   * - ``scan_en``, ``test_mode``
     - in, 1 each
     - static
     - held at 0
     - held at 1

From west to east the south pins are ``ring_out_valid``, ``ring_out_data``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data`` and ``window_done``. In ``func`` mode the scan ports are cut for setup, because no flop takes ``SI`` with ``scan_en`` low and nothing reads ``scan_out``.

Supply
------

The supply pins are the block's M7 straps, 0.544 um wide at a 5.4 um pitch, VDD and VSS in turn, over the height of the core. Below them the block has M6 straps over the whole die (0.288 um at 4.32 um), M5 straps in the strip, channels and end bays, and M1 and M2 rails. The partitions' supply pins are their M5 straps, which the top's M6 straps join.

The block's IR analysis assumes that your M8 straps run east to west every 35 um, the first 17.5 um above the south edge of the die, and feed the M7 straps where they cross. On the die of run ``top-07`` that is eight rows (17.5 to 262.5 um) and 81 straps of each net, 648 feed points a net (the block's sign-off configuration). Place a VDD and a VSS strap at every row and join each to every M7 strap of its net that it crosses. The drop along an M7 strap grows with the square of the feed pitch, and the specification (Clock, power and scan) puts it at about 0.5% at 35 um for 710 mA at TT.

The static drop is budgeted at 2% a rail, 1.4% in the top and 0.6% in a partition. The full sign-off of the top, fed only at those 648 points a net, reads 1.775% on VDD and 1.783% on VSS, worst over a partition (run ``top-21``), over the 1.4% of the top. That analysis draws each partition's whole current on the row through its centre; the project's own check, fed at the same points with each partition's current spread over its area where its cells and register files lie, reads 1.488% and 1.415% with vectorless activity (run ``checks-08``, on the layout of run ``top-19``, whose grid the current top keeps). The partition reads 0.437% in its own sign-off, fed at the 868 crossings a net of the top's M6 straps with its M5 straps at a 2.7 um pitch (run ``partition-26``); the project's own check of the partition, fed at the same crossings with 2 mW a register file and vectorless activity, reads 1.180% and 1.138%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty in the block's constraints (hold, setup)
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 8 ps, 30 ps
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - 8 ps, 150 ps (``shift``: 8 ps, 30 ps)

Both clocks enter on the south edge. Each partition has its own ``clk`` and ``ring_clk`` trees, and the top balances its registers against the partitions' clock pins plus their insertion delay. Nothing crosses between the two clocks except through toggle-qualified hold registers and two-stage synchronizers, so you can treat them as asynchronous.

The insertion delay from the clock port to the block's own registers, on the final top of run ``top-21`` (the same in both revisions) with its extracted wires, one corner a session, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean and range at the top's 5,772 registers
     - ``ring_clk``, mean and range at the top's 366 registers
   * - SS
     - 423.8 ps, 398.9 to 488.1 ps
     - 401.9 ps, 378.2 to 692.4 ps
   * - TT
     - 327.0 ps, 303.9 to 369.0 ps
     - 307.1 ps, 286.8 to 531.0 ps
   * - FF
     - 274.7 ps, 252.2 to 322.6 ps
     - 255.1 ps, 236.3 to 444.0 ps

The means are those that the top's sign-off reads (run ``top-21``). The latest ``clk`` registers at FF are the 49 of the first soft-bit stage that miss the port-register skew limit (see What was not checked).

The top's tree is balanced so that the partitions' registers sit at the same arrival (partition ``clk`` registers 231.6 ps mean at SS, 176.9 ps at TT and 147.4 ps at FF behind the partition's pins, in the views of run ``partition-24``, written one corner a session).

Balance your tree to the register arrivals above. The ``min_clock_tree_path`` and ``max_clock_tree_path`` that ``write_timing_model`` writes for ``clk`` (161.9 to 466.9 ps, rising, at SS in the views of run ``handoff-07``) are not the mean above, so a tool that balances to those attributes alone does not see it. The setup, hold and clock-to-output arcs of the views all count from the clock port and already hold the full insertion delay, so your timing of the block is right either way.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are asynchronous and active low, and each passes a two-stage synchronizer into each clock domain, so you may assert and release them at any time. With ``test_mode`` high the synchronizers are bypassed and the resets follow the pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Leaves reset after the rise
     - While in reset
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``ring_clk`` cycles (20 ns with the functional clocks)
     - 3 to 6 ``clk`` cycles, then the bank clear takes 64 cycles
     - windows stop, tap words are ignored (also during the bank clear), soft-bit words are dropped and ``softbit_out_valid`` is 0
   * - ``ring_rst_n``
     - as for ``rst_n``
     - 3 to 5 ``ring_clk`` cycles
     - no ring byte is forwarded and ``ring_out_valid`` is 0; the core finishes its current window and starts no new one

After a ring reset each node drops bytes until it has seen one idle cycle, so the first frame that you can rely on starts 6 ``ring_clk`` cycles after the rise, behind an idle cycle. The figures are those of the specification (Reset), which the ``reset_min`` run of the bench checks at minimum length; it passed in the last sign-off runs of both levels (runs ``partition-09`` and ``top-06``).

Scan
----

The block has sixteen scan chains. Chain ``k`` enters at ``scan_in[k]``, runs through chain ``k mod 2`` of one partition (``scan_in[1:0]`` into ``u_part_x0``, ``scan_in[3:2]`` into ``u_part_x1`` and so on to ``scan_in[15:14]`` into ``u_part_y3``), then through a share of the top's flops, and leaves at ``scan_out[k]``. Each chain changes clock behind ``DLLx1`` lockup latches, so you shift both clocks together.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and clock ``clk`` and ``ring_clk`` at 100 MHz in phase. Every port is then timed at 4.0 ns of the 10 ns period. The scan flops (``SDFHx1``) have only an inverted output, so a chain with an odd number of flops inverts the stream.

.. list-table::
   :header-rows: 1

   * - Chain
     - Base revision
     - Saturating revision
   * - partition chain 0 (``scan_in[2p]`` of partition ``p``)
     - 1,545 flops and 1 lockup latch, inverted
     - not flushed on the current layout
   * - partition chain 1 (``scan_in[2p+1]``)
     - 1,546 flops and 1 lockup latch, not inverted
     - not flushed on the current layout
   * - each of the sixteen top chains, partition chain included
     - chains 0 and 4: 1,926 flops, not inverted; 2, 6, 8 and 12: 1,928, not inverted; 10 and 14: 1,927, inverted; 1 and 5: 1,928, not inverted; 3, 7, 9, 11, 13 and 15: 1,929, inverted
     - not flushed on the current layout

The base revision's figures are from the scan flush on the netlists written from the final databases of runs ``partition-24`` and ``top-19`` (run ``checks-08``), before the reset control of commit ``4915b7a`` added two ``clk`` registers to the top (5,772 against 5,770); the current top was not flushed, so one or two of its chains may be longer than the table gives (in run ``checks-08``: every chain walked from ``scan_in`` to ``scan_out``, and a pattern shifted through each in simulation, whose length and polarity at ``scan_out`` equal the walk's). The saturating revision was not flushed on its current layout (run ``partition-33-sat``): its 41 new flops join the existing chains on their clock leaves, so its chain lengths, and possibly their polarities, differ from the base's, and a pattern set for one revision does not serve the other.

Soft-bit bus
------------

``softbit_out_valid`` and ``softbit_out_data`` in cycle ``c + 3`` equal ``softbit_in_valid`` and ``softbit_in_data`` in cycle ``c``, every bit through exactly three registers (513 of 513 bits in run ``checks-02``). Only the valid bits are reset. Words at the input are dropped while the core is in reset, and every word from the sixth ``clk`` cycle after ``rst_n`` rises is delivered. The bus takes no part in the noise separator, and its stages sit at the west edge, in the middle channel and at the east edge.

Register ring
-------------

You configure the block and read its results over the ring on ``ring_clk``. A frame is six bytes on six consecutive cycles with ``ring_in_valid`` high, and any number of idle cycles may lie between frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 3:0 ``hop``, bit 4 ``write``, bit 5 ``ack``, bit 6 ``error``, bit 7 reserved and passed on
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

The top is hop 0 and the partitions follow as hops 1 to 8 (``u_part_x0`` to ``u_part_x3``, then ``u_part_y3`` to ``u_part_y0``). A node that is not addressed decrements ``hop`` and passes the frame on. The addressed node sets ``ack``, and sets ``error`` for an unused address or a write to a read-only register. Every node delays the ring by two cycles, so a byte leaves 18 ``ring_clk`` cycles after it entered. A frame with ``hop`` of 9 or more leaves with ``hop`` reduced by 9 and ``ack`` and ``error`` as they came in. The full rules, the cut frame and the cases where requests meet are in the interface specification (Register ring, Where requests meet).

.. list-table:: Top registers (hop 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4E534501
     - block identity and revision, the same in both revisions
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x02
     - ``WINDOW_LENGTH``
     - RW
     - 4,096
     - window length in ``clk`` cycles, clamped to 4,096 to 262,144
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``no_fit`` of the last window, bit 1 ``results_valid``
   * - 0x04
     - ``WINDOW_COUNT``
     - RO
     - 0
     - windows reported since the core reset
   * - 0x05
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - ``N`` of the last window
   * - 0x06 to 0x0A
     - ``ASE_FLOOR``, ``NLI_AMPLITUDE``, ``NLI_PHASE``, ``POWER_AMPLITUDE``, ``POWER_PHASE``
     - RO
     - 0
     - results, signed, 8 fraction bits

.. list-table:: Partition register (hops 1 to 8)
   :header-rows: 1

   * - Address
     - Name
     - Bit
     - Access
     - Content
   * - 0x00
     - ``PART_STATUS``
     - 0
     - RO
     - ``init_done``, set when the bank clear after a core reset has finished
   * - 0x00
     - ``PART_STATUS``
     - 7:4
     - base: RO, read as 0; saturating: RW1C
     - saturating revision only: sticky overflow flag of each of the partition's lanes 0 to 3, set when a lane's count would pass 65,535 in a window and cleared by a write of 1 or a core reset

``window_done`` pulses for one ``clk`` cycle exactly 1,024 cycles after the last cycle of each window, and the window's results reach the ring at most 4 ``ring_clk`` and 4 ``clk`` cycles later, except shortly after a reset (interface specification, Where requests meet). Read ``WINDOW_COUNT`` before and after the results to see that they belong to one window.

Revisions
---------

The two revisions differ only inside the partition. The top, its pins, the outline and the register map at hop 0 are the same, and ``ID`` does not tell them apart.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Saturating revision
   * - bin count at 65,535
     - wraps, as current module firmware expects
     - the lane's writes are held off until the window ends, and its flag is set
   * - ``PART_STATUS`` bits 7:4
     - read as 0; a write returns ``error``
     - overflow flags, RW1C; a write of 0 returns no ``error`` and changes nothing
   * - status copy at a window end
     - as the window ends
     - 8 ``clk`` cycles later, so it holds the window's last overflows
   * - partition layout
     - built by the partition flow
     - a functional ECO of the routed base partition, beside the macros: 223 cells added, 21 removed and 10 swapped in place to another threshold voltage (at most 300 added or moved, specification, Saturating revision), run ``partition-33-sat``, signed off
   * - hand-off folder
     - ``build/handoff/base``, ``views/base``
     - ``build/handoff/sat``, ``views/sat``

When you write 0 to ``PART_STATUS`` of any partition, the base revision returns the frame with ``error`` set and the saturating revision without it, which tells the two apart. In both, ``N`` still counts every valid tap cycle, so only the ASE floor follows a stopped count.

What was not checked
--------------------

* The block is not signed off. Both revisions of the partition sign off (runs ``partition-32`` and ``partition-33-sat``). The full sign-off of the top (run ``top-21``) meets setup (+28.2 ps at SS) and hold in both modes at every corner, and leaves three items open: slew on one pin at SS (342.3 ps against 320 ps, at the input buffer of ``ring_in_data[2]``, placed in the strip about 165 um from its port), port-register skew at FF (47.9 ps against 45.45 ps, at 49 registers of the first soft-bit stage, whose clock leaves hang on a long wire of the tree), and static IR drop of 1.78% against 1.4%. The saturating revision's top, the same layout, reads the same timing (run ``top-sat-04``). The hand-off views of run ``handoff-07`` are written from those final databases and carry those misses.
* The views of both revisions are committed under ``views/base`` and ``views/sat`` from run ``handoff-07``; the top's LEF is the same in both, every signal pin of each Liberty view has its setup and hold or clock-to-output arcs, and the top's sign-off compares the committed views with those just built (``[[rebuilt]]``, 6 of 6 in each revision).
* The block was never timed in a chip context. Flat timing of the top with its eight partitions was last run on the layout of run ``top-19`` (run ``checks-08``, final databases of runs ``partition-24`` and ``top-19``); it met setup in both modes at SS and FF and hold inside the partition copies in both modes, and missed hold by 3.8 ps at FF at one tap-to-partition path in both modes. The top's shift constraints cut hold from each partition copy's crossing registers into ``clk`` as the partition's own do, so use them when you time the block flat in shift mode.
* The static IR drop with your M8 straps as the only feed, at the 648 points where they cross the top's M7 straps, is 1.775% on VDD and 1.783% on VSS on the routed top (run ``top-21``), over the 1.4% of the specification; no dynamic drop was analysed. Current density was not checked, because the kit gives no limit.
* The kit has no antenna rules in the sign-off, so antennas at your wires into the block's pins are not checked here. LVS traces metal and vias to the cells' pins, since the kit has no device deck.
* Scan was flushed in simulation only. No test patterns were generated, and the bench keeps ``scan_en`` and ``test_mode`` at 0.
