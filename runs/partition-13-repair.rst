Partition repair on the routed database
=======================================

Run ``partition-11`` routed the partition without a violation, but sign-off found setup, hold and slew misses, because the repair at global route had stopped with ``GRT-0183`` and was skipped. This run finds the cause of that stop and adds a repair stage on the routed database (``make partition-eco``, commits 70d4ba8 to f6dcaba). It starts from the routed database of run ``partition-11``, whose stage stamps match the committed flow, so ``make`` redoes only the new stage.

Cause of the GRT-0183 stop
--------------------------

A probe on the tree database of run ``partition-11`` ran the flow's global route and then ``repair_design`` on the global-route parasitics, and listed the cells that repair had added when the stop came::

    [ERROR GRT-0183] Net lane_entry_d2\[39\]: heap underflow during 3D maze routing.
    probe: new wire4412 BUFx4f_ASAP7_75t_L at 540 55350 over {g_lane\[0\].u_bin_engine/u_bank_a/u_macro}
    probe: new wire4413 BUFx6f_ASAP7_75t_L at 540 12150 over {g_lane\[0\].u_bin_engine/u_bank_b/u_macro}

Repair places a new buffer on the net's steiner tree and legalizes it only afterwards, and on global-route parasitics it reroutes each changed net at once. Two buffers stood over the lane 0 register files, whose obstruction covers M1 to M4, so the maze router found no path to their pins. The channels and the M5 straps are not the cause, as run ``partition-11`` had supposed, and the grid stays as it is (review row R22).

The repair stage
----------------

The stage extracts the routed partition with the flow's rules, reads the SPEF at SS, TT and FF with the flow's SDC, and repairs slew (15% margin), setup (10 ps) and hold (10 ps) at all three corners. Every unchanged cell is then locked and only the new and resized cells are legalized. Its timing on the extracted wires equals sign-off's figures of run ``partition-11`` to the tenth of a picosecond, so the stage starts from the real misses::

    eco: routed, slow      clk setup -65.12   hold -33.96
    eco: routed, typical   clk setup 187.71   hold -41.48
    eco: routed, fast      clk setup 269.29   hold -52.30
    eco: repaired, before placement, slow      clk setup 9.13   hold 23.06
    eco: repaired, before placement, typical   clk setup 227.61 hold 16.05
    eco: repaired, before placement, fast      clk setup 271.33 hold 10.03
    eco: 1464 cells added, 58 resized or moved (10 moved), 0 removed

Repair inserted 47 buffers for slew on 40 nets, resized 57 cells for setup (49 of them to SLVT) and inserted 1,417 hold buffers for 477 endpoints, most of them at register file inputs, which need 50 ps of hold. New buffers carry only estimated wires in this session, so three nets that were split still showed their old slew from the SPEF until they were routed again.

Routing the repaired partition took three tries:

- A detailed route over the old wires, after an incremental global route of the 2,579 touched nets, stopped in its second iteration with ``DRT-1231`` (``u_lag_correlator/product_low[1][86]$_DFF_P_/SI`` without an access point). Holding the untouched nets without guides, in a probe of 22 rerouted nets, left 196 violations after its first iteration, which alone took 25 minutes at 3 threads, so it was stopped. The stage therefore takes out every signal wire and hands the repaired placement to the flow's route stage.
- The flow's global route then ended with 24 overflows after its 30 rounds, all in the gcell row at the band's north edge (y = 55.3 to 55.9 um, x = 33 to 52 um), where the lag accumulators' nets leave the band and the new hold buffers stand. The second route gets 100 rounds and may end with overflow left for detailed routing (``ECO_ROUTE_ARGS``).
- At a layer adjustment of 0.25 and 100 rounds, global routing kept 30 overflows. The flow's later incremental step (``global_route -end_incremental`` around power recovery) does not accept congestion and stopped the stage with ``GRT-0116``.
- Two global routes of the repaired database outside ``make`` (4 threads, 30 rounds) at a lower adjustment, as the router itself proposed (``GRT-0704``, 25% to 18%), ended without overflow::

      adjustment 0.18: no overflow after 5 rounds, 256,550 um of wire
      adjustment 0.20: no overflow after 15 rounds, 259,309 um of wire

  The repair session now writes an adjustment of 0.18 into the database (``ECO_LAYER_ADJUSTMENT``), which the flow's route stage reads, and the stock 30 rounds stay.

Second route and timing
-----------------------

With the adjustment of 0.18 (commit a177980, 8 threads) the stage took 4,527 s. Global routing ended without overflow, and detailed routing ended without a violation after 61 minutes (13,085 violations after the first pass, 2,186 after the second, then 338, 100, 8, 3 and 0). The finish stage wrote the GDS. A ``signoff run --only slack,electrical`` (``--out build/signoff/p13-timing``) on that database gives::

    fail setup/func/SS: -0.019641 ns; 3 of 6828 endpoints miss (tangential[3] to product_low[1][12])
    fail hold/func/TT: -0.005139 ns; 1 endpoint (product_high[1][66] to entry_b2[21] SI)
    fail hold/func/FF: -0.018067 ns; 82 endpoints (entry_b2[20] to the lane 3 bank B register file wdata_in[20])
    fail slew/func/SS: 43 pins over; worst entry_b3[22] SI at 401 ps
    fail slew/func/FF: 67 pins over; worst u_lag_correlator/_31541_/A at 364 ps

Setup and hold are far nearer than in run ``partition-11`` (-65.1 and -52.3 ps), but the route from scratch moved wires that the repair had been sized on, so the misses of 10 ps margin size came back smaller, and slew in the lag correlator is as before, which the repair did not take up at those pins. This is a partial sign-off run, not a full one.

Not done
--------

No full ``signoff run --record`` and no views were made of the repaired partition, and the pending rows of run ``partition-11`` stand. Still to do: a second repair round (or the repair before the route, with legal buffer positions), the slew of the lag correlator's ``_315xx_`` inputs at FF, the views, the full sign-off run and then the saturating revision, which the same stage carries (its patch applied in the repair session was tried on the database of run ``partition-11``: 159 cells added, 21 removed, 273 nets touched, before the repair of the base's own misses).

The repair adds 1,464 cells, 1,417 of them hold buffers, which is more than the tree stage's 298. Most serve register file inputs, which need 50 ps of hold at every corner, and the paths between neighbouring lag correlator flops whose clock arrivals differ on the routed tree. Hold margin and the arrival of the register files' early branch are the levers if the second route does not close.
