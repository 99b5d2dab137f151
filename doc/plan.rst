Tubesnout-NSE specification
===========================

Tubesnout-NSE separates the noise on one line port of the 800G coherent DSP into white ASE and correlated nonlinear interference (NLI). Once per window it reports the ASE floor, the amplitude and phase NLI, and the total amplitude and phase error power. It taps 32 soft symbols a core cycle (16 for each polarization) from carrier recovery and it carries the 512-bit soft-bit bus from carrier recovery to the FEC decoder across the block.

The block is built in ASAP7 as eight hardened copies of ``nse_partition`` under ``nse_top``. Each partition handles four consecutive symbols of one polarization. The top registers the tap, hands each partition its symbols, runs the windows, drains and combines the partitions' results, and fits them. Configuration and results travel on a register ring that runs on its own clock. The ports and registers are given in the interface specification. This document gives the function, the pipelines, the floorplan and the clocking.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 8 ps, 30 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - 8 ps, 150 ps (``shift``: 8 ps, 30 ps)

The core clock follows from the line rate: 123.2 GBd at 112 symbols a cycle for each polarization is 1.1 GHz. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1 and both clocks shift at 100 MHz. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAMs, whose timing view is typical only. Power and IR drop are taken at TT.

Sizing parameter
----------------

``LAGS`` is the number of lags beyond lag 0 (2 to 4, set in ``nse_pkg``). ``HISTORY = max(LAGS, 2)`` earlier symbols of each polarization travel with the tap, because the pattern index needs two earlier symbols and the correlator needs ``LAGS``. The block is built with ``LAGS = 2``, which the first synthesis set (see `Size`_).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Symbol
     - 20 bits: ``i[7:0]`` in bits 7:0 and ``q[7:0]`` in bits 15:8 (two's complement soft values), ``decision[3:0]`` in bits 19:16
   * - Decision
     - I level code in bits 1:0, Q level code in bits 3:2; codes 0, 1, 2, 3 stand for levels -3, -1, +1, +3
   * - Decided point
     - 32 times the level, so the points sit at -96, -32, +32 and +96 soft-value units
   * - Ring
     - 0 inner (both levels +-1, energy 2), 1 middle (one level +-3, energy 10), 2 outer (both +-3, energy 18)
   * - Pattern index
     - 6 bits: ``{ring(n-2), ring(n-1), ring(n)}``, two bits each; 27 of the 64 addresses are used
   * - Pattern energy ``E(p)``
     - the sum of the three ring energies, one of 6, 14, 22, 30, 38, 46, 54
   * - Error ``e``
     - soft value minus decided point, each part -224 to +223 (9 bits)
   * - Rotated error
     - radial ``r`` and tangential ``t``, each saturated to -255..+255 (9 bits)
   * - Bin entry
     - 64 bits: ``sum[47:0]`` in bits 47:0, ``count[15:0]`` in bits 63:48
   * - Lag accumulator
     - 38 bits, two's complement, in each partition
   * - Result
     - 32 bits, two's complement, 8 fraction bits

Error unit
----------

For a symbol with soft value ``(i, q)`` and level codes ``(cI, cQ)``, the levels are ``LI = 2 cI - 3`` and ``LQ = 2 cQ - 3``, and the error is ``eI = i - 32 LI`` and ``eQ = q - 32 LQ``. The error is turned into the decided point's frame:

* ``u = eI LI + eQ LQ`` and ``v = eQ LI - eI LQ``
* ``r = sat((u g) >>> 8)`` and ``t = sat((v g) >>> 8)``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity), ``sat`` clamps to -255..+255, and ``g`` is ``round(256 / |L|)`` for the ring: 181 (inner), 81 (middle) and 60 (outer). The clamp is needed because a decision error can make ``|r|`` reach 316, which would wrap a 9-bit multiplier input. For example, soft value (+127, +127) decided as (-96, -96) gives ``e = (223, 223)``, ``u = -1338`` and ``r = -314``, which is clamped to -255.

Lag correlator
--------------

For every symbol ``n`` of the current cycle and every lag ``k`` from 0 to ``LAGS``, the correlator forms ``r[n] r[n-k]`` (amplitude) and ``t[n] t[n-k]`` (phase). These are the in-phase terms of ``eps[n] conj(eps[n-k])``; the quadrature terms are not formed, because no result reads them. Symbol ``n-k`` is taken from the same tap word, from its history fields where ``n-k`` lies before the word's first symbol. The history fields are used as the tap gives them, whatever happened in earlier cycles.

Each partition sums the products of its four symbols and accumulates them over the window into ``2 + 2 LAGS`` accumulators: ``RR[k]`` and ``TT[k]``. A product lies within +-65,025, so four of them need 19 bits and 262,144 cycles of them need 37 bits plus sign. When the window-end marker passes, the accumulators are copied, including that cycle's products, into snapshot registers and start again from zero.

Bin engine
----------

A lane is one symbol position within a partition, so each partition has four lanes and the block has 32. Each lane has two macros, bank A and bank B, each a ``fakeregfile_64x64`` with one read and one write port on ``clk``. In every valid cycle the lane reads the bin at the symbol's pattern index in its accumulating bank, adds ``r[n]^2 + t[n]^2`` to the sum and 1 to the count, and writes the entry back. The sum never overflows (262,144 times 130,050 is under 2^36). In this revision the 16-bit count wraps.

Bin engine pipeline, one lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - holds pattern index, squared error, bank bit and valid; drives the accumulating bank's read address; compares its index and bank with B1 and B2
   * - B1
     - takes the macro's read data, or the entry in B2 or B3 where index and bank match (B2 first), adds the squared error and 1
   * - B2
     - drives the new entry, index and write enable into the bank's write port
   * - B3
     - keeps the entry written in the previous cycle, for forwarding

A write lands at the end of B2, so an entry read two cycles later would come from the same clock edge as the write. A read and a write of one address on one edge are undefined in the macro model, so a bin hit again within two cycles is taken from B2 or B3 instead. Forwarding needs both the index and the bank bit to match, so the last symbols of one window never feed the first symbols of the next. Back-to-back hits on one bin in every cycle are handled at full rate.

Bank swap, drain and clear
--------------------------

The window-end marker travels down an ungated one-bit pipeline beside the ungated symbol-valid pipeline, so it reaches every stage at a fixed latency even in a cycle without a symbol. The symbol that travels with the marker belongs to the window that ends. At B0 each symbol takes the current bank bit, and after the marker has passed B0 every lane's bank bit flips in the same cycle.

The bank that was accumulating is drained by the top through the drain port. For each drain cycle, each partition reads its four idle banks at the drain address, adds the four lanes and returns one sum and one count four cycles later; two cycles after the read it writes the entry to zero. Drain addresses 64 and up return the lag snapshots in place of bins. The top drains the 27 used pattern addresses and then the snapshots. The idle bank's clocks run only while it is drained or cleared, and the accumulating bank's clocks run in every cycle.

After a core reset both banks of every lane are written to zero over 64 cycles, and tap data is ignored until that clear has finished (`Reset`_).

Saturating revision
-------------------

The base revision lets a lane's 16-bit count wrap, as current module firmware expects. The saturating revision is a functional ECO of the routed partition, beside the macros, with at most 300 cells added or moved. In it, when the write of a lane's count would pass 65,535, that lane's write enable is held off for the rest of the window, so its bins keep the sums and counts they had, and the lane's overflow flag (``PART_STATUS`` bit ``4 + lane``) is set. The hold-off ends with the bank swap at the window end.

Each overflow flag is sticky. It stays set until a ring write of 1 to its bit or a core reset, and a ring reset alone leaves it. A write of 0 to a bit leaves that flag as it is. When a new overflow and a clear of the same flag fall in one ``clk`` cycle, the flag stays set. The clear crosses from ``ring_clk`` to ``clk`` inside the partition with a toggle handshake, and the flags reach the ring in the existing status copy, so a cleared flag reads 0 from the first copy after the clear. Both crossings count in the 300-cell budget. The top is not changed, and ``N`` still comes from the tap cycles (`Results`_).

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - input register: ``sym_valid``, ``window_end`` and the 4 + ``HISTORY`` symbols
   * - P1
     - error, ring and pattern index of each symbol
   * - P2
     - rotation and clamp
   * - P3, P4
     - ``8 + 8 LAGS`` signed 9 x 9 multipliers in two stages
   * - P5 (B0)
     - four-symbol sums and accumulation; the bin engine's B0 takes the lag-0 sum ``rr + tt`` and the index
   * - B1 to B3
     - bin engine

The valid and window-end pipelines are never clock gated. The other stage registers sit behind clock gates that are enabled by the valid bit that has reached them, so the datapath is stopped in cycles without a symbol.

The lag accumulators' clock gate is also enabled by the window-end marker and during the core reset, and the snapshot's gate by the window-end marker alone. A window that ends in a cycle without a symbol therefore still restarts the sums and copies them, and a reset clears the accumulators while ``tap_valid`` is low. The same rule holds for every clock gate in front of flops with a synchronous reset: its enable includes the reset.

Window controller
-----------------

A window is ``W`` consecutive ``clk`` cycles at the tap port, with ``W`` set over the ring from 4,096 to 262,144 (``WINDOW_LENGTH``). Every cycle counts, and only cycles with ``tap_valid`` high add symbols. Windows follow each other with no gap while the block is enabled. The length and the enable are read at the start of each window, so a change applies to the next window and the current one runs to its end.

Results
-------

At the end of each window the top drains the 32 lanes and the eight partitions' snapshots and forms, with ``C(p)`` the sum over lanes of the 16-bit counts and ``S(p)`` the sum over lanes of the sums for pattern ``p``:

* ``Nb = sum C(p)``, ``A1 = sum C(p) E(p)``, ``A2 = sum C(p) E(p)^2``, ``S0 = sum S(p)``, ``S1 = sum S(p) E(p)``
* ``D = Nb A2 - A1^2`` and ``Na = A2 S0 - A1 S1``
* ``R[k]`` and ``T[k]``, the sums over the eight partitions of ``RR[k]`` and ``TT[k]``
* ``N``, the window's symbol count: 32 for each cycle with ``tap_valid`` high

The window controller counts ``N`` from the tap cycles that it accepts, never from the bin counts, because the lag sums cover every symbol while a count can wrap (and, in the saturating revision, stop). A wrapped or saturated count therefore changes only the ASE fit, through ``C(p)`` and ``S(p)``.

The ASE floor is the intercept ``a`` of the weighted least-squares line ``m(p) = a + b E(p)`` through the per-pattern mean squared error ``m(p) = S(p) / C(p)``, weighted by ``C(p)``, which is ``Na / D``. The NLI is the intercept at lag 0 of the least-squares line through ``R[1]`` to ``R[LAGS]`` (and ``T``), divided by ``N``. With the lags at 1 to ``LAGS`` the intercept has fixed coefficients:

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Intercept numerator ``X``
     - Divisor ``c``
   * - 2
     - ``2 R[1] - R[2]``
     - 1
   * - 3
     - ``4 R[1] + R[2] - 2 R[3]``
     - 3
   * - 4
     - ``2 R[1] + R[2] - R[4]``
     - 2

With ``q(x, y) = sat32(trunc(256 x / y))``, where ``trunc`` rounds toward zero and ``sat32`` clamps to a signed 32-bit value, the results are:

.. list-table::
   :header-rows: 1

   * - Result
     - Value
     - When the divisor is zero
   * - ASE floor
     - ``q(Na, D)``
     - 0 (``D = 0``)
   * - NLI amplitude
     - ``q(X_R, c N)``
     - 0 (``N = 0``)
   * - NLI phase
     - ``q(X_T, c N)``
     - 0 (``N = 0``)
   * - Amplitude power
     - ``q(R[0], N)``
     - 0 (``N = 0``)
   * - Phase power
     - ``q(T[0], N)``
     - 0 (``N = 0``)

The no-fit status bit is set when ``N`` or ``D`` is zero: a window without symbols, or one whose patterns all have one energy (every symbol on the inner ring gives ``D = 36 N^2 - (6 N)^2 = 0``). No division is made by a zero divisor, and ``window_done`` still pulses. The lag-0 powers let you compare the total error power with the ASE floor plus the NLI.

In this revision a count that passes 65,535 wraps, so a pattern that takes over a quarter of one lane's symbols in a long window gives ``C(p)`` and ``Nb`` too small and the ASE floor is wrong. Uniform 16QAM puts at most one eighth of a lane's symbols on one pattern (middle, middle, middle), which at the longest window is 32,768 and does not wrap.

Drain and fit timing
--------------------

The results of a window are written, and ``window_done`` pulses, exactly 1,024 ``clk`` cycles after the window's last cycle at the tap port. The fit runs in a fixed number of cycles and then waits for that count, so software and the testbench see a constant latency. This is the ``fit_cycles`` figure, against a goal of at most 4,096 (the shortest window), so the drain and fit of one window always end before the next window ends.

Drain and fit sequence at ``LAGS = 2``, counted from the cycle in which ``window_end`` is at the partition ports (the window's last tap cycle plus one):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 16 to 48
     - 33 drain requests: the 27 pattern addresses in base-3 order of ``{ring(n-2), ring(n-1), ring(n)}``, then the ``2 + 2 LAGS`` snapshots (64 to 69)
   * - 20 to 52
     - returns at the partition ports, then a port register and a three-level adder tree over the partitions; the count-weighted sums are formed by shift-and-add as the patterns stream in
   * - about 62
     - sums ready
   * - about 63 to 206
     - four wide products on the sequential multiplier, 36 cycles each: ``Nb A2``, ``A1 A1``, ``A2 S0``, ``A1 S1``
   * - about 64 to 497
     - five divisions on the restoring divider, 86 cycles each: ``R[0] / N``, ``T[0] / N``, ``X_R / c N``, ``X_T / c N``, ``Na / D``
   * - 1,022
     - results written
   * - 1,023
     - ``window_done`` at the output (1,024 cycles after the last tap cycle)

The plan counted three divisions. The lag-0 powers add two, and the fit still ends near cycle 500, well inside the 1,024-cycle latency. The ``Na / D`` division starts last because ``Na`` is ready only after the fourth product.

Operand bounds for the datapath widths, with at most 2^23 symbols a window: ``Nb`` 24 bits, ``A1`` 29 bits, ``A2`` 35 bits, ``S0`` 41 bits, ``S1`` 47 bits, ``Na`` and ``256 Na`` 76 and 84 bits signed, ``D`` 59 bits, ``R[k]`` 41 bits signed and ``X`` 44 bits signed.

Soft-bit bus
------------

The bus has three register stages, so its latency is exactly three cycles, the FEC team's ceiling. Only the valid bits are reset. The bus takes no part in the separator's function.

The bus runs over the partitions on M6, not along the strip. Its 513 input pins (valid first, then data in bit order) are spread over the heights of the two partition rows on the west edge and its outputs likewise on the east edge, on M6 tracks clear of the M6 supply straps, about 0.47 um apart. No bit has its pins at the strip's height, so no bit runs along the strip. Stage 1 sits in the west end bay, stage 2 in the middle channel between partition columns 1 and 2 (counted from 0) over the partition rows, and stage 3 in the east end bay. Each stage flop is placed in the row of its bit's pins before detailed placement and held there, so each bit runs straight on M6 from pin to pin, about 200 um between stages. Repeaters, where a wire needs one, sit in the channels.

Register ring
-------------

Configuration and results travel on ``ring_clk`` over an 8-bit ring with a valid bit. The frame format and registers are in the interface specification. The ring enters the top node and passes the partitions in floorplan order (south row west to east, then north row east to west), then leaves at ``ring_out_*``. Each node has a fixed latency of two ``ring_clk`` cycles, so a frame leaves 18 cycles after it enters.

Values cross between ``clk`` and ``ring_clk`` only as held data qualified by a toggle. To send, the sender loads its hold register with the data as it stands and flips its toggle. The receiver passes the toggle through a two-stage synchronizer, compares it with its last-seen flop and loads the held data when they differ. The last-seen flop returns to the sender through a second two-stage synchronizer, and the sender flips again only when this returned toggle equals its own. At most one flip is then in flight, and the hold register never changes while the receiver may load it. The crossings are:

* configuration (``CONTROL`` and ``WINDOW_LENGTH``), ring to core, sent at each write of either register
* results (the five results, ``SYMBOL_COUNT``, ``WINDOW_COUNT`` and the no-fit bit), core to ring, sent at each results write
* partition status, core to ring in each partition, sent when the bank clear ends and at each window end
* in the saturating revision, the flag clear, ring to core in each partition, sent at each write of ``PART_STATUS``

A request that arrives while a flip is in flight is kept pending and sent as soon as the returned toggle matches, with the data as it stands then, and the latest value always arrives. The flag clear's bits are valid only in the cycle of its ring write. A clear that waits therefore keeps its bits, the bits of later clears are ORed into them, and all are sent together.

The receiver loads a send on the third edge of its own clock after the flip, or on the fourth when the toggle changes inside a synchronizer flop's resolution window, and needs at most four cycles. The round trip, after which the sender may flip again, is about 3 receiver cycles and 3 sender cycles. Sends of one crossing lie at least a ring frame (30 ns) or a window apart, well beyond the round trip, and in normal operation no request waits. Only a request that falls shortly after a reset, while the sender's first send after the reset is still in flight, is delayed until that send has returned (`Reset`_).

Reset
-----

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous active-low inputs. Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Each reset passes a two-stage synchronizer into each of the two clock domains. The core reset in ``clk`` passes two pipeline registers on its way to the top's core logic. A partition takes it after the first of them and registers it at its own port as the second, so that all eight partitions and the top leave reset in the same cycle and no partition port reaches a clock gate without a register. In ``test_mode`` the synchronizers are bypassed and the resets follow the ports.

Both sides of every crossing are in reset together. The ``clk`` side's crossing reset starts about 4 ``clk`` edges after either pin falls. The ``ring_clk`` side requests its own from about the third ``ring_clk`` edge after either pin falls to about the third after the later pin rises, and it acts one edge behind that request. The ``clk`` side holds its crossing reset until the request, passed through a two-stage synchronizer into ``clk``, has ended, about 4 ``clk`` edges later. So the ``clk`` side is in reset before the ``ring_clk`` side clears its toggles and stays in reset until after, for a reset of the minimum length below at any phase of either clock, and no ``clk`` receiver takes, after a reset, a send made before it. A ``ring_clk`` receiver can see the ``clk`` side's toggles cleared before its own reset starts, and then loads once more the data that it holds already, or the send in flight. The reset clears each toggle, the toggle's synchronizer and the last-seen flop. The synchronizer that returns the last-seen flop to the sender has no reset, so that a sender leaving reset sees what the receiver has really taken. Each sender sends once when its crossing reset ends, with its data as it stands (the flag clear without the bits of any clear before the reset), and the receiver takes that send once its own side has left reset. After any order and spacing of the two resets the core holds the ring's latest configuration and the ring the core's latest results and status, and a reset of one domain alone never leaves the two sides apart.

Minimum length: hold each reset low for at least 4 ``ring_clk`` cycles and 16 ``clk`` cycles (20 ns with the functional clocks). This covers the synchronizer in the slower domain, the reset pipeline and the crossings' handshakes.

.. list-table::
   :header-rows: 1

   * - Event
     - Core (``clk``)
     - Ring (``ring_clk``)
   * - core reset alone
     - windows stop; the pipelines, window count and results are cleared; after the reset the banks are cleared (64 cycles), the ring's configuration is loaded and, if enabled, windows start again
     - frames keep flowing; reads return the last copied results until the core's reset values are copied once after the reset
   * - ring reset alone
     - windows keep running; after the reset the core loads the ring's reset configuration (enable 0), so the current window completes and no new one starts
     - registers return to their reset values, frames in flight are lost, and ``ring_out_valid`` is low; after the reset the core's current results are copied once
   * - both
     - as a core reset
     - as a ring reset

No port accepts a transfer while the logic behind it is in reset: tap words are ignored in core reset and during the bank clear, soft-bit words are dropped in core reset, and ring bytes are dropped in ring reset. After a ring reset each node drops bytes until it has seen ``ring_in_valid`` low, so a frame cut by the reset is dropped whole.

Floorplan
---------

The top is a rectangle 1.6 times as wide as it is tall. The four X-polarization partitions sit in the south row and the four Y-polarization partitions in the north row, ordered west to east by symbol index, so each partition's history comes from its west neighbor. The north row is flipped (MX) so that every partition's ports face the central strip. Channels between partitions are 12 um and keep rows 1 um clear of the partitions, for the bus's middle stage and repeaters. The strip holds the tap registers next to their column, the history hand-off, the window controller, drain combiner, fit engine, ring node, reset and scan logic. The end bays hold the first and last bus stages. The bus and the tap cross the partitions on M6 and M7, so partitions route M1 to M5 only. The bus enters west and leaves east, the tap enters north, and the ring, window-done, clocks, resets and test ports are on the south edge.

The outline follows from the partition's abstract (86.076 x 119.340 um) and the strip. With the bus out of it, the strip is sized by its own horizontal wires: run ``top-03`` counted 1,333 nets across the strip east of the middle stage, of which 477 came from the bus, and about 860 remain, which 30 um of rows hold on M2, M4 and M6 with room to spare. The die is then two partition rows, their 1 um row halos, the 30 um strip and the 2.16 um margins high (275.13 um), and 1.6 times as wide (440.21 um), 121,113 um2 against the goal of 124,000 um2. The two rows of four partitions and their channels take 380.3 um of the 435.9 um core width, which leaves an end bay of 27.8 um at each side.

In a partition the eight macros sit at the edge away from the strip, in four columns of two (bank A above bank B for one lane), turned so that lanes 0 and 1 face one channel and lanes 2 and 3 another. Each channel holds its two lanes' bin engines beside the macro pins and keeps room for the later overflow change. The input register, error units and multipliers fill the strip side, so the tap's fan-out never reaches the macro pins. The accumulators and snapshots sit in the band between the two channels. The macros stay in R0, MY, MX or R180, because their pins are on M4 on one edge and must be reached from the side.

The partition's ports are on its strip-facing edge. Each side of a partition port registers it and gets 45% of the period for its part of the wire.

Clock, power and scan
---------------------

Each partition builds its own ``clk`` tree (insertion delay about 250 ps at SS, SLVT buffers, M5 clock wires). The clock gates of the register groups sit together just inside the north edge under the ``clk`` pin, so the tree reaches every gate in the same few stages and each gated subtree starts from one point. Once the tree is built, each scan chain is reordered so that flops on one clock leaf follow each other, and an SI path between two leaves is the exception rather than the rule. The macros' inputs need 50 ps of hold at every corner, more than a flop's clock-to-output at FF, so the macro clock pins take a branch about 40 ps earlier than the bin-engine flops, which the write paths can afford. ``wmask_in`` is tied high. The top's tree balances its own flops against the partitions' clock pins plus their insertion delay, so that flops on either side of a partition port lie within 30 ps. The balancing delay is a chain of the partition tree's SLVT BUFx8, 10 um apart, and the top's own tree, trunks and leaf delays use SLVT buffers as well, so that both sides scale alike from SS to FF. The top's leaves are delayed to a common arrival, except three groups that are clocked 15 ps early at SS, inside the 30 ps that registers on port paths and on either side of a partition port may lie from the mean: the tap registers, because their port inputs count their hold budget from another register's early clock and OCV on about 500 ps of insertion takes some 50 ps of it, while their outputs reach the partitions with over 100 ps of hold to spare; the drain combiner's return registers, because the partitions' drain outputs took most of the hold repair at FF; and the first soft-bit stage, whose port inputs meet the same case as the tap's. The same balancing serves ``ring_clk`` against the partitions' ``ring_clk`` pins. Each lockup latch has a clock buffer of its own.

Partitions have M1 and M2 rails and M5 straps at a 2.7 um pitch, which also reach the macros' M4 supply pins, and their supply pins are those M5 straps. The top adds M6 and M7 straps over the whole die, and its supply pins are its M7 straps, which the chip's M8 straps feed every 35 um. The top's M6 straps (0.288 um, 4.32 um pitch) land on every partition M5 strap, and those crossings are the feed points of the partition's own analysis. The top's M7 straps are 0.544 um wide at a 5.4 um pitch: about 710 mA at TT spread over the die gives each VDD strap about 9 mA, and a distributed load of i per micron on a strap of r per micron, fed every 35 um (L), then drops about i r L^2 / 8, some 3.5 mV or 0.5%. The first feed row lies 17.5 um from the south edge, and the integration notes give both figures as conditions of the hand-off. The top's M5 straps (5.4 um pitch) reach every rail of the strip, channels and bays, the outermost ones 1 um from a partition included, through M2 to M5 via stacks. The static IR-drop limit of 2% a rail is shared: 0.6% inside a partition and 1.4% in the top, counting 2 mW for each macro. The macro's Liberty gives 1.345 pJ a clock edge, about 6 mW with both clocks free-running, and the runs record that figure too.

Cells are LVT, with SLVT only where timing needs it (at most 35% of all cells). The last hold misses of the routed partition and of the routed top are mended by swapping cells on those paths to their RVT twins, which have the same outline and pins, so that no wire moves. Clock buffers are SLVT at both levels, because the OCV derate of 5% a side acts on the whole insertion delay, and a shorter tree leaves more of the hold budget of every port input and every path across a partition port. Hold repair at the top may use the HB delay cells, so that an input with a 0 ps hold budget gets one or two delay cells instead of a string of buffers. Clock gates are ASAP7 ICG cells behind a wrapper, with the test enable on ``scan_en``. Each partition has two scan chains and the top has sixteen, each a partition chain followed by a share of the top's flops. The ``ring_clk`` flops sit on their own chain segments behind lockup latches, and no chain ends on a synchronizer's first stage.

Partition power grid
--------------------

A partition draws 59.2 mW at TT (run ``partition-09``), which is 85 mA on each rail at 0.7 V. The eight register files take 41.0 mW of it (7.3 mA each) and the cells 18.2 mW (26 mA), spread over the 8,180 um2 of core that the macros leave, or 3.2 uA/um2 on average. The partition's share of the drop is 0.6% of 0.7 V, so each rail may lose 4.2 mV between the top's M6 straps and any pin.

The top feeds the partition only where its M6 straps (0.288 um wide at a 4.32 um pitch, running east to west) cross the partition's M5 straps of the same net. Each crossing is a source of the sign-off analysis. With the partition placed in R0 at the origin of its own coordinates, the VDD straps of M6 have their lower edge at y = 1.504 + 4.32 k um and the VSS straps at y = 1.888 + 4.32 k um, so every M5 strap of a net meets 28 straps of that net along the partition's 119.34 um. The script ``flow/nse_partition/power_sources.py`` lists the crossings from the strap settings and writes them into the sign-off configuration. Run it again after a change to either grid.

The grid has three parts, sized as follows with the flow's resistance table (M1 70, M2 46, M4 20 and M5 19 ohm/um at minimum width, 17 ohm a V2 or V3 cut and 12 ohm a V4 cut). The figures are for one rail.

.. list-table::
   :header-rows: 1

   * - Part
     - Built as
     - Current
     - Drop
   * - Rails
     - M1 and M2 at 0.018 um on every row edge, so each net has a rail every 0.54 um, joined to the M5 straps every 2.7 um
     - 4.6 uA on a 2.7 um rail segment
     - 0.05 mV in the middle of a segment (28 ohm/um for M1 and M2 side by side, I R / 8)
   * - Via stack from a rail to a strap
     - one cut on each of V2, V3 and V4, 46 ohm
     - 4.6 uA
     - 0.21 mV
   * - M5 strap between two M6 crossings
     - 0.12 um wide (5.1 ohm/um), 4.32 um long, pairs 0.072 um apart at a 2.7 um pitch
     - 37 uA, from 2.7 x 4.32 um of cells
     - 0.10 mV
   * - Register file supply bars
     - 20 M4 bars a net, 0.096 x 8.17 um (5.1 ohm/um), each joined by one V4 cut to every M5 strap of its net that crosses it
     - 0.37 mA a bar
     - 1.9 / k squared mV along the bar and 4.4 / k mV in the cuts, with k straps of the net across the bar
   * - M5 strap over a register file
     - as above, over the 28 um height of the macro
     - 7.3 mA / k a strap
     - 3.1 / k mV

In the cell rows the drop is 0.4 mV at the average density and 1.1 mV where the lag correlator's multipliers draw three times the average, within the 4.2 mV. The register files decide the grid. At a 5.4 um pitch a register file 8.36 um wide is crossed by one or two straps of each net (k = 1 or 2), which leaves a bar end up to 7 um from its strap, and the table gives 4 to 9 mV. Sign-off, fed at the crossings, read 6.2 mV on VSS and 5.9 mV on VDD at the lane 2 bank A register file while no cell pin passed 3.5 mV (run ``partition-10``). The M5 straps are therefore placed at a 2.7 um pitch over the whole partition. Every register file is then crossed by three straps of each net (k = 3), and the table gives 0.2 + 1.5 + 1.0 = 2.7 mV, within the 4.2 mV. The straps stay the partition's supply pins, so the top's M6 straps join every one of them, and the crossings become 31 straps by 28 straps, 868 points a net. The straps take 12% of the M5 tracks, and the 227 signal pins on the north edge keep 1,253 free tracks.

Size
----

The requirements estimate a partition at 25,000 placed cells and the top at 15,000, of which the bus pipeline is 1,539 flops, for about 215,000 in all. The first synthesis counted cells at ``LAGS = 3`` (run ``partition-01``):

.. list-table::
   :header-rows: 1

   * - Count at ``LAGS = 3``
     - Cells
   * - partition, the flow's synthesis (speed ABC script, no adder map)
     - 44,128
   * - partition, placed
     - 43,487
   * - partition, flat mapping outside the flow for comparison
     - 34,386 (27,765 at ``LAGS = 2``, 41,464 at ``LAGS = 4``)
   * - lag correlator alone, same mapping
     - 18,056
   * - top without partitions, the flow's synthesis
     - 28,701

The lag correlator is about half of a partition, because each lag adds eight 9 x 9 multipliers and two accumulators to every partition. Every count lies above the estimate, so ``LAGS`` is set to 2, the value nearest 25,000 placed cells. With ``LAGS = 2`` the NLI intercept is the line through two lags, ``2 R[1] - R[2]``, which has no averaging, so its estimate is noisier than a three-lag fit would be. The planned size is corrected to the counts of the built configuration in ``runs/``.

RTL freeze
----------

The RTL is frozen at commit ``635a1c7``, which holds ``rtl/`` and ``macros/`` as they stand, with ``LAGS = 2``. The first full pass found no cause for an RTL change: the routed partition meets setup and hold at SS, TT and FF with extracted parasitics (run ``partition-08``), its sign-off run misses only a slew limit on one pin and the VSS drop, which are layout matters (run ``partition-09``), and the directed cases of the second review pass on it. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its run record gives that reason. The saturating revision is delivered as an ECO of the routed partition, so the base revision's RTL stays as frozen.
