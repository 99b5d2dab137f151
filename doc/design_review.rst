Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone. Each finding below gives the failing case they worked through, its severity, the fix that is now in the specification, and the test or run that covers it. Bench runs are named as in the verification plan, and flow runs as in the run table. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``W`` = 4,096 and ``tap_valid`` low in cycles 4,092 to 4,101, a gated input stage never loads the window-end marker: no bank swap, an empty bank is drained, and the next window reports two windows.
     - high
     - ``sym_valid`` and ``window_end`` travel in ungated one-bit pipelines of fixed latency; gated stages are enabled by the valid bit that has reached them; the drain starts 16 cycles after ``window_end``
     - bench run ``gaps``
   * - R2
     - The last symbol of one window and the first of the next hit bin 21 in one lane; forwarding by address alone writes the old count into the cleared bank (513 instead of 1). About 99.5% of windows would corrupt a lane under uniform 16QAM.
     - high
     - each symbol carries its bank bit through B0 to B3; forwarding needs bank and address to match
     - bench run ``forward``
   * - R3
     - Two configuration writes flip the toggle back to 0; a core reset alone clears the last-seen flop to 0, so no reload happens and the core stays disabled while the ring reads enable 1.
     - high
     - each reset is synchronized into both domains; every crossing's flops are reset by either reset; both sides send once when either reset ends
     - bench runs ``core_reset``, ``ring_reset`` and ``reset_min``
   * - R4
     - Uniform 16QAM puts one eighth of a lane's symbols on (middle, middle, middle); at a window of 1,048,576 cycles that count is 131,072 and wraps twice.
     - high
     - longest window 262,144 cycles, so a count wraps only when one pattern takes over a quarter of a lane's symbols; the overflow change keeps its purpose
     - bench run ``long``
   * - R5
     - A window without valid symbols gives ``N = 0`` and ``D = 0``; all symbols on the inner ring give ``D = 36 N^2 - (6 N)^2 = 0``. A restoring divider returns all ones.
     - medium
     - no division by a zero divisor; those results are zero, the no-fit bit is set and ``window_done`` still pulses
     - bench run ``empty``
   * - R6
     - Soft value (+127, +127) decided as (-96, -96) gives ``r = -315``, which reads +197 in 9 bits.
     - medium
     - ``r`` and ``t`` are clamped to -255..+255
     - bench run ``fullscale``; model unit tests
   * - R7
     - 28 of 60 multipliers fed no result (the quadrature terms and the lag-0 cross term), about 7,000 cells a partition.
     - medium
     - only ``r r'`` and ``t t'`` are formed (``8 + 8 LAGS`` multipliers, ``2 + 2 LAGS`` accumulators); the lag-0 sums are reported as total power
     - first synthesis cell count by unit (``runs/``)
   * - R8
     - The macro's inputs need 50 ps of hold at every corner; an LVT flop's clock-to-output at FF is 26 to 32 ps, so 624 inputs a partition are about 30 ps short.
     - medium
     - macro clock pins on a branch about 40 ps early; ``wmask_in`` tied
     - hold at FF on the routed partition, with the hold-buffer count: in run ``partition-08`` each register file is clocked 29 to 50 ps ahead of its lane's flops (estimated), no hold buffer drives a register file input, and hold at FF is +2.2 ps extracted with 1,608 hold buffers left, most of them on scan inputs (run ``partition-07``, without the branch, had inserted 3,105)
   * - R9
     - 81 per-pattern products at 48 cycles each plus the drain and divisions take 4,313 cycles, over the shortest window.
     - medium
     - count-weighted sums by shift-and-add during the drain; four wide products and five divisions remain, with results at a fixed 1,024 cycles
     - bench run ``workload`` (figure ``fit_cycles``): 1,024 cycles in the sign-off bench of run ``partition-08`` and in CI
   * - R10
     - Multipliers, flops and accumulators needed about 2,800 um2 of the 3,740 um2 strip side (75%), so the placer would spill into the macro channels.
     - medium
     - accumulators and snapshots placed in the band between the channels; fewer multipliers (R7)
     - local density by region in the floorplan check of the placed partition (run ``partition-06``: west channel 58%, band 45%, east channel 57%, strip side 64%, limit 80%); routed partition of run ``partition-08``, fill excluded: west channel 66%, band 48%, east channel 65%, strip side 67%
   * - R11
     - 1.345 pJ a clock edge on two free-running macro clocks at 1.1 GHz is about 6 mW a macro, three times the 2 mW counted.
     - low
     - 2 mW a macro counted as the requirements state; idle bank clocks gated outside the drain; the Liberty figure recorded
     - power and IR run, with macro power both ways (not yet run)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Case
     - Severity
     - Change
     - Covered by
   * - C1
     - The lag-0 powers need two divisions beyond the plan's three.
     - low
     - five divisions on the one divider; the results still come at 1,024 cycles
     - bench run ``workload``
   * - C2
     - The partition has nothing to bypass in test, so a ``test_mode`` port would be unread.
     - low
     - the partition has no ``test_mode`` port
     - sign-off structure check

Second review
-------------

A second reading of the plan against the requirements worked five more cases through it. Each held for the plan as it then stood, which left the behaviour open. The specification now settles each one, and the table gives the test that shows it on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ring reset that ends in mid-frame, with frames sent back to back, lets the nodes take a data byte as a header, so every later frame is read two bytes out of place and a wrong register can be written.
     - high
     - after a ring reset a node drops bytes until it sees an idle cycle, and a frame starts at the first valid byte after an idle cycle (already so in the RTL; now stated in the interface)
     - bench run ``ring_reset``, first phase
   * - S2
     - A window that ends in a cycle without a symbol reaches the gated lag accumulators with their clock stopped, so the restart is lost and the next window reports two windows of lag sums. A reset with ``tap_valid`` low has the same effect.
     - high
     - the accumulators' clock gate opens on the window-end marker and in reset, the snapshot's on the marker (already so in the RTL; now stated in the specification)
     - bench runs ``gaps`` and ``core_reset`` (third reset)
   * - S3
     - If ``N`` were the sum of the bin counts, a wrapped or saturated count would make both NLI results and both total powers read 20 to 33% high.
     - medium
     - ``N`` is 32 times the tap cycles that the window controller accepts; the bin counts serve the ASE fit only (already so in the RTL; now stated)
     - bench run ``long`` (second window, counts wrap) and the model test of wrapped counts
   * - S4
     - A change of the enable or the length in mid-window, or a ring reset alone, had three readings each.
     - medium
     - the enable and length are read at each window start, a disabled window completes and is reported, and while no window runs a change applies at the next start
     - bench runs ``ring`` (first two phases) and ``ring_reset``
   * - S5
     - Nothing said when a sticky overflow flag of the saturating revision is cleared, and a clear by the ring would need a crossing that the base revision lacks.
     - medium
     - flags stay set until a ring write of 1 or a core reset, a new overflow wins over a simultaneous clear, and both crossings count in the change's 300 cells
     - not built yet: test plan case for the saturating revision

Closure review
--------------

The changes of the closure milestone (the soft-bit bus over the partitions and the outline that follows, the power grid, the top's clock structure) were reviewed before the runs that build on them, by a reviewer who had no part in them and worked from the requirements and the changed plan alone. The rows also close R12 (the outline goals) and R13 (port skew across a partition port) of the plan's second review. Figures in the findings are the reviewer's hand estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Finding
     - Severity
     - Response
     - Covered by
   * - R12
     - The outline goals are met by the plan (partition 10,272 um2 against 10,400, die about 121,115 um2 against 124,000). The parts of the height add up to 275.00 um against a stated 275.13 um, and at the aspect of 1.6 each micron of strip costs about 880 um2, so the strip has about 3.3 um of headroom.
     - low
     - the floorplan rounds the die height up to whole rows, which gives the 0.13 um; the headroom is stated with the strip sizing
     - floorplan of run ``top-07``: die 440.262 x 275.130 um, 121,124 um2
   * - R13
     - Clocking the tap registers 40 ps and the drain combiner's return registers 30 ps early breaks the 30 ps that registers on either side of a partition port, and registers on port paths, may lie from the mean.
     - high
     - both groups are clocked 15 ps early at SS instead, inside the 30 ps
     - port skew and the sign-off clocks check on the routed top; not run yet
   * - R14
     - The plan did not say which clock arrival the bus port budgets count from. Counted from the port edge, stage 3 would miss setup by about 100 ps; counted from a register's early clock, stage 1 would need hold repair like the tap inputs.
     - high
     - every port budget counts from the mean clock arrival at the registers (the sign-off procedure), so only the hold case applies, and repair to the func and shift budgets covers it
     - hold on ``softbit_in_*`` in sign-off; not run yet
   * - R15
     - An early offset built from buffer delay halves from SS to FF, so 15 ps at SS buys about 8 ps of hold at FF.
     - medium
     - the offset is given at SS; hold at FF is repaired by the flow at both corners
     - the tree stage's arrivals at SS and FF; not run yet
   * - R16
     - A chain of lightly loaded BUFx8 with short wires tracks a loaded tree with M5 wires only roughly; about 20 ps could differ at FF if the chain is matched at SS.
     - medium
     - the chain length is set from the mean of the SS and FF misses, so the error is split between the corners; the residual is measured
     - port skew at SS and FF on the routed top; not run yet
   * - R17
     - The plan balanced only ``clk`` against the partitions.
     - medium
     - the tree stage balances ``ring_clk`` the same way (already so in the flow); the plan now says so
     - the tree stage's log of run ``top-07``, once it reaches the tree
   * - R18
     - The top's IR analysis must take its sources from the chip's M8 pattern only, load each partition with its own current at its M6 to M5 crossings, and read the drop there too.
     - medium
     - the top's sign-off configuration now lists the 648 crossings a net of the M8 rows with the M7 straps, generated from the floorplan; the own check still attaches each partition's current at one node, which its report says
     - sign-off ``ir`` on the routed top; not run yet
   * - R19
     - The M7 figure rests on M8 straps every 35 um with none further than 17.5 um from the north and south edges; at 70 um the drop would be 2%.
     - medium
     - the sources use 35 um rows starting 17.5 um from the south edge; the integration notes must state both as conditions
     - the integration notes, not written yet
   * - R20
     - A 30 um strip was not yet routed; about 57 bus bits have pins at the strip's height and still run along it, which puts the cut east of the middle stage near 80% of its horizontal capacity.
     - medium
     - global route of the placed top at 30 um before detailed routing
     - global route check of run ``top-07``
   * - R21
     - Each partition is extracted without the top's M6 straps and bus wires above it, which slows its M5 clock wires against the figures the top balances to.
     - low
     - flat timing across the hierarchy on the routed top measures the difference
     - flat timing on the routed top; not run yet

Checks that held in this review: the aspect (1.600), the 12 um channels and 27.8 um end bays; the bus on M6 over partitions that route M1 to M5; 513 pins 0.529 um apart, about 8 per 4.32 um strap period against about 55 free M6 tracks in it; stages 175 to 210 um apart, about 25 ps of wire per 100 um; the stages at 5.5% of the middle channel's rows and 2% of a bay's; the M7 drop of about 3.5 mV (0.5%) with 81 straps a net fed every 35 um, or 4.5 mV if the partitions draw 85% of the current on 68% of the area; M6 segments of 5.4 um at about 0.16 mV; a lockup latch clock buffer against a 5 ns half period in shift; M7 straps on 20% of M7 against about 250 tap bits a column.

Partition grid and clock review
-------------------------------

The partition's denser M5 straps, the gathered clock gates, the SLVT clock cells at both levels, the scan order along the clock leaves, the HB cells in the top's hold repair and the soft-bit pins over the partition rows were reviewed by a reviewer who had no part in them and worked from the requirements and the changed plan alone. Figures in the findings are the reviewer's hand estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Finding
     - Severity
     - Response
     - Covered by
   * - R22
     - The strap pitch is halved over the whole partition although only the register files need it, which doubles the supply metal and the rail-to-strap via stacks (about 11,000 instead of 5,800) in the channels beside the macros.
     - medium
     - open; the grid is built at 2.7 um over the whole partition in run ``partition-11``, which routed with no violation. The GRT-0183 stop of the repair at global route was traced to repair buffers placed over the register files, not to the channels (run ``partition-13``), so straps over the macro columns only remain an alternative, not a need
     - DRC and routing of run ``partition-11``
   * - R23
     - Three straps of each net over a register file depend on the macro's position against the strap grid. A bar is only 3.03 pitches long, and with k = 2 the table uses the whole 4.2 mV.
     - medium
     - open; the macros are not placed on the strap grid, and the sign-off drop at each register file shows whether any has k = 2
     - sign-off ``ir`` of run ``partition-11``
   * - R24
     - The register file rows of the grid table are not calibrated against a run, use 7.3 mA a macro where the limit counts 2 mW, and take 5.1 ohm/um for M5 where 0.12 um at about 0.46 ohm per square gives 3.8.
     - medium
     - open; the locked partition power counts each register file's Liberty power plus 2 mW, and sign-off ``ir`` of run ``partition-11`` is compared with the table
     - sign-off ``ir`` of run ``partition-11``
   * - R25
     - The V5 cuts at the crossings of the top's M6 with the partition's M5 belong to neither level's analysis. Over a register file a crossing carries about 0.37 mA, some 4.4 mV through one 12 ohm cut.
     - medium
     - open; the top's analysis with the partition's current at its crossings (R18) would count them
     - sign-off ``ir`` of the routed top; not run yet
   * - R26
     - The feed points are derived for the partition in R0. In the MX-flipped north row the VSS straps lie 0.384 um below the VDD straps instead of above, so one net's crossings move by 0.768 um against the list that the partition is signed off with.
     - low
     - open; the partition is signed off with the R0 set only
     - a partition ``ir`` run with the MX set; not run yet
   * - R27
     - Gathering every clock gate under the clk pin gives each gated group beside the macros its own trunk of about 100 um, some 1.2 mm of M5 clock wire in the channels.
     - medium
     - open; the tree of run ``partition-11`` is measured, and gates for the lane groups at the head of their channel remain the alternative
     - clock wire length and channel routing of run ``partition-11``
   * - R28
     - Nothing bounds the scan reorder after the tree. It could mix clk and ring_clk flops, end a chain on a synchronizer's first stage, or change chain lengths.
     - low
     - the reorder works only inside a segment of scan flops joined QN to SI, keeps the segment's first and last flop, and moves no flop between segments, so lockup latches, chain ends and lengths stay as stitched
     - scan flush of the routed top; not run yet
   * - R29
     - The SLVT tree goes against the rule of SLVT only where timing needs it, and the insertion, balancing chain, early offsets and the 40 ps macro branch were not restated for it.
     - low
     - the specification now gives the timing reason (OCV acts on the whole insertion); the figures at SS and FF come from the tree stages of runs ``partition-11`` and ``top-08``
     - tree stage reports of runs ``partition-11`` and ``top-08``
   * - R30
     - The specification still spread the soft-bit pins over the whole edge height.
     - low
     - the Soft-bit bus section now places them over the partition rows, about 0.47 um apart
     - floorplan of the trial in run ``top-08``
   * - R31
     - The specification did not allow or restrict HB cells in the top's hold repair. An SLVT HB cell counts against the 35% and a weak output on a long wire risks the slew limit.
     - low
     - the specification now allows them; the flow frees only the HB cells and repairs hold after setup, but does not restrict their threshold voltage
     - hold repair report and slew of the routed top; not run yet
   * - R32
     - The M5 track figures do not add up: 1,793 tracks less about 215 under straps leaves about 1,578, not 1,253 free plus 227 pins.
     - low
     - the pin script's free tracks also keep a clearance of one track and the wide-metal spacing on each side of a strap pair and 5 um at each corner, which the review did not count; the count comes from the pin script
     - floorplan log of run ``partition-11``: 1,253 free tracks, 32 strap pairs counted to the die edge, 31 built

Checks that held in this review: the cell-row drop at the 2.7 um pitch (0.36 mV at the average density and 1.1 mV at three times it); the register file figure with k = 3 (2.7 mV); 28 M6 crossings a strap; the 227 north-edge pins; the gathered gates' enable timing, about 500 ps to spare; 513 soft-bit pins on about 3,000 free M6 tracks over the partition rows; SLVT clock cells at 1 to 2% of the cells; the partition tree and the balancing chain both dominated by cell delay with SLVT on both sides.
