Run top-16: the top's tree balanced to its latest leaf, the tap inputs' hold repaired in the tree stage, and two routes
=====================================================================================================================

Commits 0dc6787 and ed9f616 (flow). Both routes start from the placed top of run ``top-14`` (placement unchanged;
synthesis ran again on the changed ``flow.sdc`` and gave the same netlist) with the partition views of run
``partition-22``, at 12 threads (``TOP_CORES``, now the default). Neither route went on to the routed repair, the final
database or a sign-off run in this session: the top's last full sign-off is still that of run ``top-15``.

Why
---

Run ``top-15`` failed sign-off on port skew (94.8 ps against 45.5 ps: the latest leaves of the first soft-bit stage, behind
a long-wire repeater of the tree in the west bay, came out 95 ps after the mean), on one clock pin (149 ps at TT on the
middle stage's ``out_valid``, alone on a 98 um tree net), on hold at tap inputs (the routed clock step had brought tap
leaves up to 62 ps ahead of the mean for their input hold, which also broke the port skew, and still left seven short),
on slew of the soft-bit bus and on IR drop. This run changes the tree stage (``cts_finish.tcl``):

1. A flop that hangs over 40 um from the tree buffer driving it gets a clock buffer of its own beside it (one flop, the
   middle stage's ``out_valid``).
2. The leaves are balanced to the latest leaf's mean arrival at SS instead of the arrival that 95% of the registers meet.
   The target is set once and the first round fills three quarters of each gap: taken anew each round, it climbed from
   336 to 390 ps on ``ring_clk`` in the first try and left its registers 100 ps apart.
3. The tap inputs are repaired to 20 ps past their hold budget (``TOP_TAP_HOLD_MARGIN`` in ``flow.sdc``, tree stage
   only), with HB1 to HB3: with 25 ps and HB4 allowed (second try), one HB4 took 238 ps at SS and 170 tap inputs missed
   setup by up to 62 ps on placement estimates.
4. The routed clock step (``eco_clock.tcl``) leaves a tap leaf alone once it is 20 ps ahead of the mean
   (``ECO_CLOCK_EARLIEST``), and routes only when a net changed.

Tree stage, placement estimates, SS (``4_1_cts.log``)::

    top-15:            clk registers 393.6 to 479.9 ps, mean 415.8 ps (86 ps apart); setup +14.0 ps (run top-14)
    top-16 first try:  clk 456.2 to 492.6 ps; ring_clk 357.8 to 457.3 ps (target climbed)      stopped in global route
    top-16 second try: clk 459.3 to 495.3 ps, mean 480.1 ps; ring_clk 327.6 to 424.0 ps, mean 349.3 ps
                       setup -47.5 ps (TNS -3,287 ps), hold +6.5 ps, 2,417 hold buffers          stopped in global route
    top-16a:           as the second try, with HB1 to HB3 and 20 ps: setup -26.1 ps (TNS -669 ps, 98 tap inputs),
                       hold +9.2 ps, 2,635 hold buffers, 220 slew violations left
    top-16b (ed9f616): setup +14.8 ps (TNS 0), hold +2.0 ps, 2,635 hold buffers, no slew violation left

A slew repair on the global routes (the flow's repair on global-route parasitics, with each repeater it put over a
partition moved beside it) was tried on top-16a: 641 slew and 3 capacitance violations, 1,426 buffers inserted and 442
cells resized, 262 repeaters moved off the partitions, and then 37 long-wire repeaters that stood where no row lies
within the legalizer's reach (DPL-0036). The step was taken back out, and the route ran without it.

Route top-16a (0dc6787)
-----------------------

Global route: 815,501 um (769,160 in run ``top-15``), no overflow after 21 extra rounds; on global-route parasitics with
the tree stage's constraints, setup -145.3 ps and hold -34.1 ps. Detailed route: 0 violations after 4,670 s.

Extracted, SS, flow constraints without the tap margin (own timing session, ``routed_chk.tcl`` style, not sign-off)::

    setup -205.9 ps: 138 tap inputs of the north row's tap registers (u_tap_y0 to y3), 6 paths in the fit engine
    hold   -24.6 ps: 124 tap inputs, 107 of them of the south row's tap registers (u_tap_x0 to x2)

The worst setup path is the cause::

    455.0  948.6 ^ input external delay
    125.0 1073.5 ^ tap_data[579] (in)                      45.2 fF
    315.5 1389.1 ^ hold11581/Y (HB3xp67_ASAP7_75t_L)       28.9 fF, 550 ps slew
     95.2 1484.3 ^ input1098/Y (BUFx2_ASAP7_75t_L)
                -205.9 slack at u_tap_y2/sym_data[19]

Hold repair puts its delay cell at the port end of the input's wire, and the legalizer found it a row half way down:
288 of the 291 HB3 cells on tap inputs stood north of the strip, each driving part of the 130 um wire from the north
edge. The fix (ed9f616) moves each input's delay cells and the buffers between them next to the cells they serve, after
the hold repair, as the preparation already did for the port buffers: in top-16b all 291 stand in the strip, and the
tree stage's setup goes from -26.1 to +14.8 ps.

The routed clock step on top-16a (``eco/clock.log``, three corners in one session, flow constraints) read setup
-205.9 / -34.9 / +46.5 ps and hold -24.6 / -22.3 / -26.2 ps at SS / TT / FF; 51 tap leaves were left alone in some
round because they stood 20 ps or more ahead of the mean, 87 chain buffers came out, and 52 leaves stayed under the
20 ps goal (hold -16.8 ps at SS and -26.2 ps at FF). It was stopped before routing the changed chain nets, once the
cause above was found.

Clock arrival at the port registers of routed top-16a (own timing session, extracted, the mean over all clk registers)::

    SS, mean 463.6 ps: tap 440.1 to 505.4, first soft-bit stage 448.3 to 508.0, last stage 440.9 to 472.1 ps
                       worst +44.4 ps from the mean (top-15: +94.8 ps), against 45.5 ps
    FF, mean 299.8 ps: tap 290.0 to 335.4, first stage 300.5 to 362.1, last stage 292.4 to 321.6 ps
                       worst +62.3 ps, against 45.5 ps

So the balance to the latest leaf brings the port skew within the limit at SS, but not at FF: the first stage's late
leaves sit behind a long wire, whose delay shrinks less from SS to FF than the cells of the other branches. The next
step is to balance the leaves on SS and FF together (each leaf's chain long enough for both corners), or to give those
west-bay leaves a branch of their own.

Route top-16b (ed9f616)
-----------------------

The tree stage of top-16a with the delay cells moved (run from a worktree of ed9f616 with its own build folder, the same
placed database and views): 2,209 delay cells and buffers on input wires moved beside the cells they serve, all 291
tap-input HB3 cells now in the strip. Global route: 740,874 um, no overflow, 118 slew and 0 capacitance violations on
global-route parasitics (641 in top-16a); setup -46.5 ps on one endpoint, the reset's path to the fit engine's clock
gate enable, whose gate is clocked about 290 ps ahead of the registers it feeds; hold -28.5 ps with the tree stage's
20 ps tap margin still in the constraints.

Soft-bit bus: why its nets leave the partitions
-----------------------------------------------

The slew misses of run ``top-15`` sit on the bus nets between the stages, which run along the strip and down on M2 and
M3 (a 99 um net of bit 396 routed over 441 um: 11 um M2, 64 um M3, 10 um M4, 47 um M5, 78 um M6, 232 um M7). Its global
route guide already leaves the bit's row, climbs the channel on M5 to the die's north margin and comes back down, so the
detour is global routing's. Read from global routing's own grid on the tree database of run ``top-15`` (0.57 um cells,
9 M6 tracks each), with every signal net taken out first:

- over a partition, 6 of the 9 M6 tracks of every cell count as used (9 of 9 in the rows of the top's M6 straps), against
  1 of 9 in the strip and the channels; M5 is full there, as the partition's obstruction says;
- the count stays 6 of 9 with the top's supply wires removed, so the straps do not cause it; with the partition's supply
  pins and obstructions removed from the database's copy of its abstract, M5 stayed full and M6 at 6 of 9 too, so that
  test did not reach what global routing reads, and the source of the count is not known;
- with only the middle stage's nets routed, 175 bus nets cross the second partition column on M6 over the north row; in
  the full design 78 do (run ``top-15``'s guides), and 83 with resistance-aware global routing, the rest along the
  strip; a capacity cut of half on M2 and M4 in the strip left global routing still at extra round 24 of 30 when stopped.

A small design of one partition and two buffers, routed by the same global router with the partition's abstract as
written and with edited copies of it, finds the source (``/tmp`` test, not kept in the repository):

- abstract as written: M5 12 of 12 and M6 5 of 9 tracks used over the partition, M7 0 of 9;
- without the full-area M5 obstruction: M6 0 of 9 (M5 still full from the supply pins and the layer below);
- without that obstruction and the supply pins: M5 6 of 12, M6 0 of 9.

So global routing takes about half of the tracks of the layer just above a macro's obstruction, and the partition's
abstract obstructs all of M5, on which the partition routes (its top routing layer is M5). The detailed router sees
the real M6 tracks; the bus follows global routing's guides round the partitions.

The fix (4a382ed, ``global_route_start.tcl``): for global routing alone, the partitions take a copy of their abstract
without the M5 obstruction (and a copy of their views under the copy's name, because the timer checks that a swapped
cell's timing matches), and a region adjustment of 100% closes M5 over each partition; the finish hook gives them their
abstract back before the database is written. The same global routing on the tree database of top-16b, from a session
that sources the two hooks as the flow does::

                          top-16b as routed    with the copy
    M6 resources              1,375,492          2,459,092
    M5 resources                995,167          1,007,944
    wire length (um)            740,874            685,869
    M2 / M3 / M6 demand    205k / 205k / 295k  159k / 142k / 394k
    extra rounds                     21                  2
    slew violations                 118                 47
    setup, hold (tree margin)  -46.5, -28.5      -30.2, -21.9 ps

Route top-16c (4a382ed)
-----------------------

The top's route with all of this run's changes, from top-16b's tree database (copied into the main build, whose stamp it
matches), ``make top-route TOP_CORES=12``: global route 687,613 um, no overflow, 35 slew violations on global-route
parasitics; detailed route clean after 3,539 s. Layout picture: ``runs/img/top-16c-routed.png`` (cells; the bus wires are
not drawn).

Soft-bit bus nets into the middle and last stages, routed length against the span of their pins
(``report_wire_length``)::

                      nets   length / span (median, 90%, max)   detoured   M2 + M3     M6
    top-15            1,000  1.33, 2.11 to 2.19, 4.45           299        58,620 um   49,717 um
    top-16c           1,000  1.00, 1.01 to 1.02, 1.12             0         6,839 um   86,852 um

Extracted, SS, flow constraints without the tap margin (own timing session, not sign-off)::

    setup -46.7 ps on one endpoint: the reset to the fit engine's clock gate enable (the gate sits near the root)
    hold  -23.0 ps on 77 tap inputs (u_tap_x2/sym_data[78]: its leaf came out 37 ps after the input's reference)

Slew at SS against 320 ps, same session: 126 pins over (481 on run ``top-14``'s route before its repair, the database
that ``top-15`` repaired), 3 of them on the soft-bit stages; the rest at the fit engine's and the ring registers' inputs
(68), the partitions' ``drain_addr`` and other inputs (42) and the ``ring_out_data`` and ``scan_out`` ports (11), worst
615 ps at ``scan_out[7]``. The middle stage's ``out_valid`` flop now has its own clock buffer, and its clock pin's slew
is 10.5 ps at SS.

Clock arrival at the port registers (own timing session, extracted, mean over all clk registers)::

    SS, mean 451.8 ps: tap 427.9 to 471.3, first stage 420.3 to 454.5, last stage 428.8 to 452.6 ps   worst 31.5 ps
    FF, mean 291.2 ps: tap 282.0 to 309.8, first stage 290.9 to 305.6, last stage 282.9 to 305.6 ps   worst 18.6 ps

Both within the 45.5 ps limit before the routed repair; the first stage's late leaves of top-16a are gone with the bus
off the strip. What is left for the routed repair: the tap inputs' hold, for which the clock step may bring a tap leaf
up to 20 ps ahead of the mean, and the clock gate enable's setup. The routed repair, the final database and the sign-off
of top-16c have not run.

Routed repair and final database
--------------------------------

``make top-final TOP_CORES=12`` from route top-16c. The clock step (``eco_clock.tcl``) brought 30 of the 85 tap leaves
to their goal by taking buffers out of their chains (hold -23.0 ps on 7 endpoints at SS with the chain nets unrouted,
against 77), but its route did not close. Its first detailed route stopped in the second pass with DRT-1231 on
``u_fit_engine/u_divider/quotient_bits[19]``'s SE pin, a net that no change touched. The step now takes out the wires of
such a pin's net and routes again (commit 4429560); the second route went through, but 72 violations stayed from the
second pass to the last (48 on M2, 22 on M1, 2 on M4), all but one of them metal spacing and nearly all between a
supply net and the wire of a clock tree net (``delaynet_3_clk`` into the root buffer,
``clknet_0_ring_clk``, the drain clock's first levels and others).
Only one of the nets in those violations (``clk_leaf_delay_4154_net``) is among the 69 that the step changed; the
others were routed clean on route top-16c, and why the router's passes around the changed nets leave them in violation
was not examined. The clock step is therefore left out
of the routed repair by default (commit 65382bd), and the repair swaps cells only, which moves no wire::

    vt: 5 slew drivers and 5 setup path cells swapped to SLVT
    vt: 228 data cells and 0 clock cells swapped to RVT
    vt: swapped, 63 slew and 0 capacitance violations
    vt: swapped, slow, setup 5.6 ps (0 endpoints under 0), hold -12.2 ps (24 endpoints under 0)
    vt: swapped, typical, setup 148.2 ps (0 endpoints under 0), hold -13.0 ps (41 endpoints under 0)
    vt: swapped, fast, setup 185.8 ps (0 endpoints under 0), hold -17.2 ps (107 endpoints under 0)
    (shift constraints, second pass) swapped, slow, hold 3.1 ps; typical 4.6 ps; fast 2.2 ps

These are the flow constraints with the tap inputs' 20 ps margin left out, as the repair reads them. The repair took
249 s and the finish 362 s. Layout picture of the final top: ``runs/img/top-16-final.png``. The clock step's database
and its router report were kept outside the build for study; they are not part of any result.

Hand-off views (run ``handoff-03``)
-----------------------------------

``make handoff`` at six threads wrote both revisions' folders from this final top; the manifest check reads 15 of 15
files at each, the merged GDS holds 158 (base) or 168 (saturating) partition cells equal to the partition's GDS, and the
abstract's 413 pin shapes equal those the top was built with. The committed LEF is unchanged. The top's Liberty now
carries 2,645 timing groups at SS, with a clock-to-output arc on each of the 543 clocked outputs; the views of run
``top-15`` carried 589 and had none on the soft-bit outputs. Why the earlier views lacked them was not examined.

Sign-off
--------

``make top-signoff TOP_SIGNOFF_JOBS=6`` and ``make top-sat-signoff TOP_SIGNOFF_JOBS=6`` side by side, on the final top
with each revision's partition merged and timed by that revision's views. Both give the same figures. Against run
``top-15``:

.. list-table::
   :header-rows: 1

   * - Item
     - top-15
     - top-16
   * - hold, func, SS / TT / FF
     - -19.6 / -10.0 / -14.5 ps
     - met / met / -1.9 ps (2 endpoints)
   * - hold, shift, SS / TT / FF
     - -39.6 / -30.0 / -34.5 ps
     - -11.9 / -16.8 / -21.9 ps (21 / 60 / 224 endpoints)
   * - slew over 320 ps, SS / TT / FF
     - 402 / 276 / 231 pins, worst 740 ps
     - 52 / 42 / 60 pins, worst 387 ps
   * - setup, worst (func, SS)
     - +25.2 ps
     - +5.6 ps
   * - port-register skew
     - 94.8 ps against 45.5 ps
     - 31.5 ps
   * - clock pin slew, worst
     - 149 ps at TT against 60 ps
     - 25.1 ps
   * - IR drop, VDD / VSS
     - 1.78% / 1.79%
     - 1.78% / 1.79%

Every other check passes as it did, DRC on its 252 windows (75 minutes) and the ``[[rebuilt]]`` comparison with the
committed views (6 of 6) included. Both runs end ``SIGNOFF FAIL``: besides the open items above, the pending rows of
port skew and clock slew had nothing left under them (now removed), and the record check found cell area, setup slack
and wire length moved from ``runs/signoff.csv``, which ``--record`` runs of the placement, slack and routing checks then
renewed.

The worst hold path in shift starts at ``tap_data[278]`` and ends at ``u_tap_x2/sym_data[78]``, whose leaf
``clkbuf_leaf_223_clk_regs`` sits behind eight balancing buffers and is clocked at 500.5 ps, 76 ps after the register
that the port budget is referred to::

    424.0  u_tap_y1/sym_data[12]/CLK, the reference of the input delay
    453.9  tap_data[278] (in), 0 ns of hold budget in shift
    500.5  u_tap_x2/sym_data[78]/D, through one BUFx10 wire repeater
    512.4  required: clock at 500.5 + 8.0 uncertainty + 3.8 library hold

The tree stage balances every leaf to the latest leaf, tap leaves included, so the tap leaves that the clock step
cannot reach keep their delay. The remaining slew pins are the fit engine's inputs and a placement repeater
(``place6492/A``), whose drivers the repair could not swap under the limit. The repair's own estimate of shift-mode hold
(+3.1 ps at SS) disagreed with sign-off's on the same inputs. The repair reads its SDC before the SPEF, so
``at_mean_arrival`` picks its reference register on unannotated clock arrivals. A copy of ``eco_vt.tcl`` that reads the
SPEF first, run on this final top outside the build in shift mode, reads -14.2 ps at SS (34 endpoints), -12.5 ps at TT
and -14.9 ps at FF, close to sign-off, and finds no cell to swap: the paths hold only the input's wire repeater. The
next repair should read the SPEF first, and these inputs need delay or an earlier tap leaf, both of which move wires.

Own checks (run ``checks-05``)
------------------------------

``make check-flat-timing`` and ``make check-targets`` on the final databases of runs ``partition-22`` and ``top-16``,
three threads. Flat timing: setup met in both modes at SS and FF (+2.2 ps func at SS); hold met in func at SS, -1.3 ps
in func at FF inside ``u_part_x3`` (2.0 ps alone); -26.4 ps and -18.8 ps in shift at SS and FF at the tap inputs; the
tap-to-partition boundary holds (+1.9 ps at FF, against -5.3 ps in run ``checks-03``). Targets: soft-bit latency 3 cycles
for 513 of 513 bits, aspect 1.600, channels 11.99 um, SLVT 4.2% overall and 14.8% in the top, partition insertion
262.5 ps; port skew 68.5 ps at SS and 33.2 ps at FF against 30 ps (at ``u_part_x0/cross_rst``, 62.6 ps without the
resets); IR at the top 1.502% VDD and 1.368% VSS with the partitions' current spread (1.891% and 1.940% with one node a
partition), totals 2.568% and 2.869% against 2%.

Not run
-------

A study of why the clock step's route keeps violations beside the rails, any routed change for the last hold and
slew misses, and a grid change for the IR drop. ``views/`` now hold run ``handoff-03``'s views.
