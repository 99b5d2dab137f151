Tubesnout-NSE interface
=======================

You drive Tubesnout-NSE with a tap stream of soft symbols and read its results over the register ring. Everything here is seen at the ports of ``nse_top``, except the partition ports, which are internal to the block and given for integration of the hardened copies. Widths use ``LAGS`` and ``HISTORY = max(LAGS, 2)`` from ``nse_pkg``; the values in brackets are for the built configuration.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``tap_valid``
     - in
     - 1
     - ``clk``
     - tap word valid
   * - ``tap_data``
     - in
     - ``2 (16 + HISTORY) 20`` [720]
     - ``clk``
     - tap word
   * - ``softbit_in_valid``
     - in
     - 1
     - ``clk``
     - soft-bit bus valid from carrier recovery
   * - ``softbit_in_data``
     - in
     - 512
     - ``clk``
     - soft-bit bus data
   * - ``softbit_out_valid``
     - out
     - 1
     - ``clk``
     - soft-bit bus valid to the FEC decoder
   * - ``softbit_out_data``
     - out
     - 512
     - ``clk``
     - soft-bit bus data
   * - ``window_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when a window's results are written
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode (reset synchronizers bypassed), 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

Every input is sampled on the rising edge of its clock. Functional timing budgets are: tap inputs 455 ps, soft-bit inputs 410 ps and outputs 410 ps, ``window_done`` 365 ps, ring ports 2.0 ns, each from the mean clock arrival at the capturing registers. The hold side assumes 20 ps on data inputs and 0 ps on outputs.

Tap
---

A tap word carries, for each polarization, ``HISTORY`` earlier symbols and 16 current symbols in time order. Symbol ``m`` (0 to ``16 + HISTORY - 1``) of polarization ``pol`` (0 for X, 1 for Y) is ``tap_data[(pol (16 + HISTORY) + m) 20 +: 20]``. Symbols 0 to ``HISTORY - 1`` are the history, oldest first, and symbol ``HISTORY + n`` is current symbol ``n``. In normal use the history holds the last ``HISTORY`` symbols of the previous word, but the block uses it as given. The symbol format is in the specification, Number formats.

When ``tap_valid`` is high, all 32 current symbols are taken into the window that contains the cycle. When it is low, the word is ignored and the cycle still counts towards the window length. There is no back-pressure: the block takes a word in every cycle, with back-to-back hits on one bin included.

Tap words are ignored while the core is in reset, during the 64-cycle bank clear that follows it, and while no window is running.

Soft-bit bus
------------

``softbit_out_valid`` and ``softbit_out_data`` in cycle ``c + 3`` equal ``softbit_in_valid`` and ``softbit_in_data`` in cycle ``c``. Only the valid bits are reset. While the core is in reset, ``softbit_out_valid`` is 0 and words at the input are dropped. The core leaves reset between 3 and 6 ``clk`` cycles after ``rst_n`` rises and enters it as many cycles after ``rst_n`` falls. Every word from the sixth cycle after the rise on is delivered.

Window done
-----------

``window_done`` pulses high for one ``clk`` cycle exactly 1,024 cycles after the last cycle of each window at the tap port, when that window's results have been written. The results reach the ring registers at most 4 ``ring_clk`` cycles and 4 ``clk`` cycles later, except shortly after a reset (`Where requests meet`_). A window whose ``window_done`` has not pulsed when the core reset acts is not reported.

Windows
-------

While ``CONTROL.enable`` is 1, windows of ``WINDOW_LENGTH`` cycles follow each other with no gap. The first window starts in the first cycle in which the core holds enable 1 and the bank clear has finished. The enable and length are read at the start of each window: a write in mid-window applies from the next window, and the current window runs to its end. When enable is written 0, the current window completes and is reported, and its bins are drained and cleared as usual, so nothing of it reaches a later window. If enable is written 1 again before that window ends, the windows simply go on. While no window runs, a new length applies to the next window that starts. A ring reset alone loads enable 0 into the core in the same way, so the current window completes and no new one starts. A ``CONTROL`` or ``WINDOW_LENGTH`` write takes effect at most 2 ``ring_clk`` cycles and 6 ``clk`` cycles after its last byte is sampled at ``ring_in_data``. You can find the window boundaries from ``window_done``: window ``k`` ends 1,024 cycles before its pulse and the next window starts in the cycle after.

Register ring
-------------

The ring carries bytes on ``ring_clk``. A frame is six bytes on six consecutive cycles with ``ring_in_valid`` high, and any number of idle cycles, none included, may lie between frames. A node takes the first valid byte after an idle cycle as a header, and in a run of valid bytes without an idle cycle every sixth byte from there on.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

.. list-table::
   :header-rows: 1

   * - Header bits
     - Name
     - Meaning
   * - 3:0
     - ``hop``
     - number of nodes still to pass before the addressed node
   * - 4
     - ``write``
     - 1 for a write, 0 for a read
   * - 5
     - ``ack``
     - set by the node that takes the frame
   * - 6
     - ``error``
     - set by the node that takes the frame when the address is unused, or when a write names a read-only register
   * - 7
     - reserved
     - passed on unchanged

The top node is hop 0, and the partitions follow in ring order (hop 1 to 8, see below). Each node handles a frame as follows:

* ``hop`` not 0: the node decrements ``hop`` and passes the frame on.
* ``hop`` 0 and ``ack`` 0: the node takes the frame, sets ``ack`` and sets ``error`` where the address is unused or the register is read-only. A read replaces the four data bytes with the register's value in the cycle in which the node received the address byte, or with zero for an unused address. A write is applied when the last data byte arrives and passes the data bytes on unchanged. A write to a read-only or unused address changes nothing.
* ``hop`` 0 and ``ack`` 1: the node passes the frame on unchanged.

No node clears ``ack`` or ``error``. Every node delays the ring by exactly two ``ring_clk`` cycles, so a byte leaves ``ring_out_*`` 18 cycles after it entered. A frame whose ``hop`` is 9 or more is taken by no node and leaves with ``hop`` reduced by 9 and ``ack`` and ``error`` as they came in. Frames are handled in order and one at a time, so a read that follows a write to the same register returns the written value.

A frame that is cut by an idle cycle is malformed: its bytes are passed on, a write in it is not applied, and a read in it may have some data bytes replaced. Its header is marked as a whole frame's would be if its address byte arrived, so ``ack`` does not show that a write in it was applied. After a ring reset each node drops all bytes until it has seen one idle cycle, so a frame in progress when the reset ends is dropped whole. While the ring is in reset no byte is forwarded and ``ring_out_valid`` is 0. The ring leaves reset between 3 and 5 ``ring_clk`` cycles after ``ring_rst_n`` rises and enters it as many cycles after it falls.

Ring order
----------

.. list-table::
   :header-rows: 1

   * - Hop
     - Node
     - Symbols
   * - 0
     - top (``nse_top``)
     -
   * - 1 to 4
     - ``u_part_x0`` to ``u_part_x3``
     - X polarization, current symbols 0-3, 4-7, 8-11, 12-15
   * - 5 to 8
     - ``u_part_y3`` to ``u_part_y0``
     - Y polarization, current symbols 12-15, 8-11, 4-7, 0-3

Top registers
-------------

.. list-table::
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
     - block identity and revision
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``; other bits read 0
   * - 0x02
     - ``WINDOW_LENGTH``
     - RW
     - 4,096
     - bits 18:0, the window length in cycles; a written value below 4,096 stores 4,096 and one above 262,144 stores 262,144, comparing all 32 bits
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``no_fit`` of the last reported window; bit 1 ``results_valid``, set once a window has been reported since the core reset
   * - 0x04
     - ``WINDOW_COUNT``
     - RO
     - 0
     - windows reported since the core reset, wrapping at 2^32
   * - 0x05
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - ``N`` of the last reported window
   * - 0x06
     - ``ASE_FLOOR``
     - RO
     - 0
     - result, signed, 8 fraction bits
   * - 0x07
     - ``NLI_AMPLITUDE``
     - RO
     - 0
     - result, signed, 8 fraction bits
   * - 0x08
     - ``NLI_PHASE``
     - RO
     - 0
     - result, signed, 8 fraction bits
   * - 0x09
     - ``POWER_AMPLITUDE``
     - RO
     - 0
     - result, signed, 8 fraction bits
   * - 0x0A
     - ``POWER_PHASE``
     - RO
     - 0
     - result, signed, 8 fraction bits

Every other address is unused: it reads as zero with ``error`` set, and a write to it changes nothing. The result registers of one window are copied to the ring together in one ``ring_clk`` cycle.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``PART_STATUS``
     - RO (base), RW1C (saturating)
     - 0
     - bit 0 ``init_done``, set when the bank clear after a core reset has finished; bits 7:4 reserved in the base revision and read as 0; other bits read 0

In the saturating revision bits 7:4 are the overflow flags of the partition's lanes 0 to 3. A write of 1 to a flag clears it, a write of 0 leaves it, and ``init_done`` ignores writes.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access (saturating revision)
     - Reset
     - Content
   * - 0
     - ``init_done``
     - RO
     - 0
     - bank clear after the core reset has finished
   * - 4 + ``lane``
     - ``overflow[lane]``
     - RW1C, sticky
     - 0 (core reset only)
     - the lane's count would have passed 65,535 in a window since the flag was last cleared

Every other address of a partition is unused, as for the top. ``PART_STATUS`` is copied from the core when the bank clear ends, at each window end and once after either reset ends. The window-end copy is sent on the second ``clk`` edge after the tap port samples the window's last word, and in the saturating revision on the tenth, once the window's last symbol has been written to its bank, so it holds every overflow of that window.

``PART_STATUS`` takes a copy on the third ``ring_clk`` edge after the ``clk`` edge that sends it, and not before the crossing's ``ring_clk`` side has left reset. The toggle passes the two synchronizer stages on the first two edges, and the register loads on the third. A read returns the value that the register holds before the edge on which its address byte arrives, so a read whose address byte arrives on the third edge returns the previous copy and one whose address byte arrives on the fourth edge returns the new one. In silicon a toggle that changes inside a synchronizer flop's resolution window can take one edge more, which stays within the receiver's four cycles (specification, Register ring). At the partition ports the bank clear takes the 64 ``clk`` cycles that start with the first edge that samples ``rst`` low, and its status is sent on the edge after the last of them, so ``init_done`` reads 1 from the fourth ``ring_clk`` edge after that. Shortly after a reset a send can come later than these figures (`Where requests meet`_).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back hits on one bin in one lane, at any distance
     - every hit is counted and summed; a hit within two cycles of the previous one is forwarded
   * - Hits on one bin across a window end
     - the hits before the end count in the old window and those after in the new one, never both
   * - Drain and clear against accumulation
     - they use the other bank of each lane, so neither affects the other
   * - Ring write of ``WINDOW_LENGTH`` or ``CONTROL`` in mid-window
     - the current window keeps its length and runs to its end; the new value applies from a later window start
   * - Ring read while results are being written
     - the read returns the register's old or new value whole, never a mix; the order against the write is free. Read ``WINDOW_COUNT`` before and after the results to see that they belong to one window
   * - Ring frame during a ring reset
     - dropped; a frame cut by the end of the reset is dropped whole
   * - Ring frame during a core reset
     - handled; results read the last copy until the core's reset values are copied once after the reset
   * - Results, status, configuration or flag clear due within about 10 ``ring_clk`` cycles after both reset pins are high again
     - waits until the crossing's own send after the reset has been taken, then carries the latest value (specification, Register ring)
   * - Tap word during core reset or the bank clear that follows
     - ignored
   * - Tap word in the first cycle after the bank clear
     - taken if a window is running
   * - Soft-bit word during core reset
     - dropped

Saturating revision
-------------------

The saturating revision differs from the base revision only inside the partition. When the write of a lane's count would pass 65,535, that write and every later write of the lane are held off until the bank swap at the window end, so the lane's bins keep the counts and sums they had. The lane's flag is set in the cycle in which the hold-off starts, which happens at most once for each lane and window. ``N`` and the lag sums are not affected, and only the ASE floor follows the stopped counts.

The flags live in the core clock domain. A write of 1 reaches them through a toggle crossing on the third ``clk`` edge after the ``ring_clk`` edge that follows the frame's last byte at the partition's node, for the same reason as the status copy and with the same caveat for silicon. A flag is set on the ``clk`` edge on which the write that is held off would have landed, the end of B2, nine edges after the tap port samples the word. An overflow and a clear fall in one ``clk`` cycle when these two edges are the same. The ring reads the copy of ``PART_STATUS``, so you see a cleared or new flag from the next copy, which is taken at the next window end. Until then a read returns the flag as it was.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Overflow while the idle bank is drained and cleared
     - no interaction: the hold-off stops only the accumulating bank's writes, and the drain reads and zeroes the other bank. The held lane is drained at the end of its window with 65,535 in the bin that overflowed and its other bins as they stood
   * - Overflow in the last cycle of a window
     - the write is held off and the flag is set; the hold-off ends with the bank swap, so the lane counts the next window from zero; the flag is in the copy of that window's end
   * - Write of 1 to a flag in the ``clk`` cycle in which a new overflow of its lane arrives
     - the flag stays set
   * - Write of 1 to a flag before a new overflow in the same window
     - the flag is cleared and set again by the overflow
   * - Read of a flag while it is set
     - returns 1 and leaves the flag set; a read never changes a flag
   * - Write of 0 to a flag
     - leaves it as it is; the frame is acknowledged without ``error``
   * - Ring reset alone
     - the flags are kept; ``PART_STATUS`` reads 0 until the core's copy after the reset, which shows them again
   * - Write of 1 whose frame ends within about four ``ring_clk`` cycles before a ring reset
     - the clear can be lost, so write it again after the reset; a clear never applies to part of its bits
   * - Core reset
     - every flag is cleared

You tell the two revisions apart by writing 0 to ``PART_STATUS`` of any partition. The base revision returns the frame with ``error`` set, because the register is read-only there, and the saturating revision returns it without ``error``. The write changes nothing in either revision. ``ID`` is the same in both, because the top is not changed, and reading the flags cannot tell them apart, since both read 0 until a lane overflows.

Partition ports
---------------

Each port is registered on both sides, and each side has 45% of the period for its part of the path.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst``
     - in
     - 1
     - ``clk``
     - core reset, active high, one cycle ahead of the top's own core reset, because the partition registers it once
   * - ``cross_rst``
     - in
     - 1
     - ``clk``
     - either reset, for the crossing flops on the ``clk`` side
   * - ``ring_rst``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active high
   * - ``ring_cross_rst``
     - in
     - 1
     - ``ring_clk``
     - either reset, for the crossing flops on the ``ring_clk`` side
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - symbols valid
   * - ``sym_data``
     - in
     - ``(4 + HISTORY) 20`` [120]
     - ``clk``
     - the partition's ``HISTORY`` earlier symbols (oldest first), then its four current symbols
   * - ``window_end``
     - in
     - 1
     - ``clk``
     - last cycle of a window
   * - ``drain_valid``
     - in
     - 1
     - ``clk``
     - drain request
   * - ``drain_addr``
     - in
     - 7
     - ``clk``
     - 0 to 63: bin address; 64 + ``j``: snapshot ``j``
   * - ``drain_sum``
     - out
     - 50
     - ``clk``
     - sum over the four lanes, or snapshot ``j`` sign-extended
   * - ``drain_count``
     - out
     - 18
     - ``clk``
     - count over the four lanes, or 0 for a snapshot
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - ``clk``
     - two scan chains

``sym_valid``, ``sym_data`` and ``window_end`` arrive together, one cycle after the tap port. A drain request at the partition port in cycle ``t`` returns ``drain_sum`` and ``drain_count`` at the port in cycle ``t + 4``, and the bin is written to zero in the idle bank. Snapshot ``j`` is ``RR[j / 2]`` for even ``j`` and ``TT[(j - 1) / 2]`` for odd ``j``. The top starts a window's drain no earlier than 16 cycles after it drives ``window_end``. The plan's ``test_mode`` port is left off the partition, because nothing in it is bypassed in test.
