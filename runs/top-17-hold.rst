Run top-17: hold buffers on the input paths and drive for the slew nets, added to the routed top (failed in routing)
===================================================================================================================

Commit 592d6da (flow), at 7 threads (``make top-final TOP_CORES=7``), from route top-16c (the routed top of run
``top-16``; placement, tree and route unchanged) with the partition views of run ``partition-22``. The stage did not
end: its route kept 114 violations and its refill stopped, so no database came of it, and the flow is back to the
repair of run ``top-16`` by default. A trial of the same script on a copy outside the build (at 8 threads, on the
swapped database of run ``top-16``) was stopped in its route once the run in the build had reached the same point.

Why
---

Run ``top-16`` left three classes open at sign-off. Two of them need new cells on the routed top, which the routed
repair until then could not add, since it swapped cells in place only:

- Hold at the tap inputs, whose budget counts from the register nearest the mean clock arrival (0 ps in shift mode,
  20 ps in func): -11.9 / -16.8 / -21.9 ps in shift at SS / TT / FF, -1.9 ps in func at FF. The tap leaves are clocked up
  to 76 ps after that register at SS; the paths hold only the input's wire repeater, so no swap adds enough delay, and
  their setup slack is 230 ps or more.
- Slew on 52 / 42 / 60 pins at SS / TT / FF. Read on the repaired database (own session, extracted, flow constraints),
  the 63 pins over 320 ps lie on five nets:

  ::

      u_fit_engine/net6172     BUFx6f_ASAP7_75t_SL, 72 loads over 48.9 x 12.2 um   43 pins over, worst 380 ps
      u_top_regs/net6203       BUFx5_ASAP7_75t_SL, 65 loads over 56.2 x 4.6 um     17 pins over, worst 333 ps
      softbit_west_data[167]   INVx2_ASAP7_75t_L in the west bay, one load 93 x 43 um away    387 ps
      softbit_west_data[180]   INVx2_ASAP7_75t_L, the same                                     359 ps
      softbit_west_data[175]   INVx2_ASAP7_75t_L, the same                                     331 ps

The third class, IR drop, needs a grid change from the floorplan and is not in this run.

Change
------

1. A new last step of the routed repair, ``eco_hold.tcl``: every input path under ``ECO_HOLD_TARGET`` (5 ps) on the flow
   constraints, where the tap inputs' budget is shift mode's 0 ps, gets a hold buffer in front of its register, the
   smallest of HB1 to HB4 (RVT) that lifts it to the target at SS, TT and FF with its setup at the floor. A net with
   eight loads or more over the slew limit hands the half of its loads farther from the driver to a new buffer of the
   driver's type at their centre; a smaller one has its driver resized up its own family. Every placed cell is held
   firm while the new and resized cells are legalized into the nearest free sites; the nets whose pins changed are
   routed again over the other wires (``eco_route.tcl``, the route code of the clock step, now shared).
2. The swap steps (``eco_vt.tcl``) and the clock step read the SPEF before the SDC, so that the input budgets' reference
   register is picked on extracted clock arrivals (run ``top-16``: the shift pass estimated +3.1 ps where sign-off read
   -11.9 ps). The swap steps went back to the old order afterwards (below).
3. ``sta::worst_slack_cmd`` read -596 ps of setup after the first ``replace_cell`` on this database, where no path group
   held a path under +5.6 ps; the new step takes the worst slack from the worst path of each group instead. The swap
   steps still use it, which can only make them keep fewer swaps; their log shows such readings in the setup passes
   (-591.7 and -2,235.8 ps).

The repair before the new step
------------------------------

With the SPEF read first, the swap steps ran as follows (``make`` log)::

    vt: 5 slew drivers and 5 setup path cells swapped to SLVT
    vt: 260 data cells and 0 clock cells swapped to RVT              (228 in run top-16)
    vt: swapped, slow, setup 5.6 ps (0 endpoints under 0), hold -14.5 ps (35 endpoints under 0)
    vt: swapped, fast, setup 189.4 ps (0 endpoints under 0), hold -19.5 ps (146 endpoints under 0)
    (shift constraints, second pass)
    vt: routed, slow, setup 695.5 ps (0 endpoints under 0), hold -14.2 ps (34 endpoints under 0)
    vt: routed, fast, setup 790.3 ps (0 endpoints under 0), hold -14.9 ps (68 endpoints under 0)
    vt: 0 data cells and 0 clock cells swapped to RVT

The shift pass now reads the tap inputs about as sign-off does (-14.2 ps at SS against sign-off's -11.9 ps on run
``top-16``), and finds nothing to swap: the short paths hold only the input's wire repeater.

The new step
------------

Own session, extracted, flow constraints (tap inputs at 0 ps), estimates with the new nets unrouted::

    eco hold: routed, 63 slew and 0 capacitance violations
    eco hold: routed, slow, setup 5.6 ps (0 endpoints under 0), hold -14.5 ps (35 endpoints under 0)
    eco hold: routed, typical, setup 152.0 ps (0 endpoints under 0), hold -15.2 ps (49 endpoints under 0)
    eco hold: routed, fast, setup 189.4 ps (0 endpoints under 0), hold -19.5 ps (146 endpoints under 0)
    eco hold: softbit_west_data[167], driver u_softbit_west/_0860_ resized from INVx2_ASAP7_75t_L to INVx5_ASAP7_75t_L
    eco hold: softbit_west_data[175], driver u_softbit_west/_0852_ resized from INVx2_ASAP7_75t_L to INVx3_ASAP7_75t_L
    eco hold: softbit_west_data[180], driver u_softbit_west/_0847_ resized from INVx2_ASAP7_75t_L to INVx3_ASAP7_75t_L
    eco hold: u_fit_engine/net6172 (BUFx6f_ASAP7_75t_SL, 72 loads, 43 over) hands 36 loads to
              u_fit_engine/eco_slew_buf_011872 at (329.8, 130.3) um, 0 over after, setup 5.6 ps
    eco hold: u_top_regs/net6203 (BUFx5_ASAP7_75t_SL, 65 loads, 17 over) hands 33 loads to
              u_top_regs/eco_slew_buf_111873 at (326.8, 127.2) um, 0 over after, setup 5.6 ps
    eco hold: 269 input paths under 5.0 ps, worst hold -19.52 ps
    eco hold: 269 hold buffers inserted: 5 HB3xp67_ASAP7_75t_R, 42 HB2xp67_ASAP7_75t_R, 222 HB1xp67_ASAP7_75t_R
    eco hold: inserted, new nets without wires, slow, setup 5.6 ps (0 endpoints under 0), hold 3.9 ps (0 endpoints under 0)
    eco hold: inserted, new nets without wires, typical, setup 152.0 ps (0 endpoints under 0), hold 7.3 ps (0 endpoints under 0)
    eco hold: inserted, new nets without wires, fast, setup 189.4 ps (0 endpoints under 0), hold 2.0 ps (0 endpoints under 0)

The tap input paths had 243 ps or more of setup slack before (own session, 153 endpoints under 4 ps), and the worst
setup stayed at +5.6 ps, on the reset path to the fit engine's clock gate. A trial HB2 on the worst tap input showed the
wire repeater's delay unchanged after ``insert_buffer`` (25.0 against 25.1 ps at FF), so the extracted input net kept
its parasitics in the estimate. In the trial on a copy (289 hold buffers there, from the older swaps), legalization with every
placed cell firm moved the 294 new and resized cells by 262.9 um in all, at most 3.0 um, and no firm cell.

The route of the 548 changed nets did not close::

    attempt 1   pass 0: 609 violations, pass 1: 108, pass 2: [ERROR DRT-1231] Pin
                u_fit_engine/u_divider/quotient_bits\[19\]$_SDFFE_PP0P_/SE does not have access point
                (the same pin as in the clock step of run top-16, on a net that no change touched)
    attempt 2   wires of net7757 taken out; pass 0: 735 violations, pass 1: 259, passes 2 to 64: 114

    violation type: 73 Metal Spacing, 24 Short, 12 Lef58EolKeepOut, 3 Lef58SpacingEndOfLine, 2 Lef58CutSpacingTable
    Metal Spacing by layer: M1 22, M2 50, M3 1; cut spacing: V3 2

The first ten violations in the router's report lie between a supply net and a clock tree net that the step did not
change: ``delaynet_3_clk`` (into the tree's root buffer), ``clknet_1_1_1_ring_clk``, ``clknet_1_0_1_clk_regs``,
``clknet_0_clk_regs``, ``u_drain_combiner/drain_clk``, ``clknet_0_u_drain_combiner/drain_clk``, ``clknet_0_clk``, and one
between ``clknet_leaf_20_u_fit_engine/fit_clk`` and ``clknet_0_clk``, most at y = 137.4 um in the strip. They are of
the class that the clock step's route kept on run ``top-16`` (72, on the same kind of nets). The refill then stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

because the step refilled with the masters of the filler already placed, which are LVT and SLVT only. The refill now
takes the filler and decap cells of every threshold voltage in the database (not yet run). The rebuild that followed
deleted the stage folder, with its log and the router's report: the figures above are those read from them before.

What follows
------------

- The default flow leaves the new step out (``TOP_ECO_HOLD=0``), and the swap steps read the SDC first again, so that
  ``make`` rebuilds the repaired top of run ``top-16`` and with it the committed views; both changes go in with the
  next full cycle to sign-off. The new step stays in the repository for that cycle. ``make top-final TOP_CORES=12``
  then redid the routed repair (379 s: 5 + 5 SLVT and 228 RVT swaps, hold -12.2 ps at SS and -17.2 ps at FF on the flow
  constraints, +3.1 ps and +2.2 ps in its shift pass, as in run ``top-16``) and the finish (398 s); the final netlist
  ``final.v`` is byte for byte that of run ``top-16``, so the sign-off, views and own checks of run ``top-16`` stand.
- A study on route top-16c (own script outside the build, 8 threads): with the filler taken out and the wires of one
  two-pin data net of the fit engine (``u_fit_engine/_0000_``) taken out, the incremental global route and two passes of
  the detailed router (``-droute_end_iter 1``) reported::

      pass 0: 71 violations; pass 1: 70
      70 Metal Spacing (M1 22, M2 48), each between VDD (34) or VSS (28) and a clock tree net: clknet_2_2_1_clk_regs 6,
      clknet_1_0_0_u_drain_combiner/drain_clk 6, clknet_2_0_1_clk_regs 4, clknet_1_1_1_clk_regs 4, clknet_0_ring_clk 4,
      delaynet_0_clk, delaynet_2_clk, delaynet_3_clk, u_fit_engine/fit_clk 3 each, ...; none on the net taken out

  So about 70 of the violations that the clock step (72) and this step (114) kept belong to reading this routed top
  back into the router, not to the changes; the rest of this step's (24 shorts, 15 end-of-line and 2 cut spacing) were
  not split out before the log was lost. Sign-off's DRC passed the same clock wires on the final top of run ``top-16``,
  which suggests that the router flags wires that it did not draw in this session; that was not examined further. Next:
  run the step with the refill mended, compare its router report with this baseline, and let sign-off's DRC and routing
  checks judge the result.
