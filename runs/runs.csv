run,date,commit_or_state,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
partition-01-baseline,2026-12-23,9a92cb4 with uncommitted RTL (LAGS 3),partition,place,15.6,0,30.5,3435,,5388,41129,no regions; bin engines spill into the band and overflow at the register file edges
partition-02-fences,2026-12-23,9a92cb4 with uncommitted RTL (LAGS 3),partition,place,-16.2,-79.5,30.6,0,,5414,41334,channel and band fences; overflow gone; legalization loses 31 ps on the accumulate path
partition-03-legalize,2026-12-23,9a92cb4 with uncommitted RTL (LAGS 3),partition,place,12.3,0,30.6,0,,5414,41334,setup repair and legalization after detailed placement
partition-04-constraints,2026-12-23,635a1c7 (LAGS 2),partition,place,14.5,0,30.5,0,,4434,33558,exceptions without a path removed; LAGS 2 shrinks the outline to 85.0 x 118.3 um
partition-05-margins,2026-12-23,635a1c7 (LAGS 2),partition,place,11.8,0,30.7,0,,4436,33570,core two rows inside the die; every cell on both supply nets
partition-06-tracks,2026-12-23,635a1c7 (LAGS 2),partition,place,13.5,0,30.7,0,,4438,33599,M5 pin offset from the track grid; current flow files
synthesis-01-lags,2026-12-23,RTL before 1ad8014 (LAGS 3) and 635a1c7 (LAGS 2),partition,synth,,,,,,4243,44128,first synthesis at LAGS 3 gave 44128 cells; LAGS set to 2
top-01-early,2026-12-23,9a92cb4 with uncommitted RTL (LAGS 3),top,synth,,,,,,3974,28693,partitions as black boxes; early sign-off failed only sdc shift until the shift port entry was added
top-02-floorplan,2026-12-23,b8ce7bb with uncommitted flow scripts (LAGS 2),top,place,,,,0.0997,,3775,27190,trial partition abstract without Liberty; strip holds the top logic; channels cut; early sign-off PARTIAL
partition-07-route,2026-12-23,635a1c7 (LAGS 2) with uncommitted flow files,partition,route,-11.8,-11.8,4.5,0,51,4791,37533,stock tree and repair at SS and FF; 1802 hold buffers left; detailed route stopped at 51 violations (M5 pins beside straps)
partition-08-routed,2026-12-24,ae2e2b5 with the flow files later committed in 9e9c382 (LAGS 2),partition,final,6.2,0,2.2,0,0,4708,36404,routed and extracted; hold is the FF worst; register files clocked behind their bank gates 29 to 50 ps early; 1952 hold buffers inserted and 1608 left; pins skip the M5 straps
partition-09-signoff,2026-12-24,9e9c382 (flow) and 635a1c7 (RTL),partition,signoff,6.2,0,2.2,0,0,4708,36404,full signoff run with --record: OPEN; slew 336 ps vs 320 on one pin; VSS drop 0.623% vs 0.6%
top-03-route,2026-12-24,ae2e2b5 with the flow files later committed in eea60ea (LAGS 2),top,cts,3.6,0,9.5,3223,,,,partition views; leaf-balanced tree and partition trunk; 4084 hold buffers; global route stopped with overflow (EST-0005 after incremental route); no GDS
checks-01-layout,2026-12-24,ae2e2b5 with the flow files and checks/ later committed in eea60ea (LAGS 2),top,cts,-7.3,,-29.4,,,,321880,own checks: scan 2+16 chains pass; flat timing on top tree with estimated top wires and extracted partition; IR vectorless over limits; port skew 101.5 ps; partition insertion 306 ps; top netlist has 828 cells named like nets
top-04-names,2026-12-24,65dbb25 (LAGS 2),top,cts,3.6,0,9.5,,,,,delay chain and trunk branch names apart from their nets; netlist legal; 16 chains flush on the tree database; not routed
top-05-strip,2026-12-24,16a01aa and 6cfb850 (flow) and 635a1c7 (RTL),top,final,6.3,0,-4.5,0,0,5335,37832,strip at 21% (39.85 um) and die 455.814 x 284.850; global route clean in 113 s; detailed route clean after five rounds (78 min); five divider registers swapped to SLVT by make top-eco; figures from the ECO sessions with extracted wires and flow constraints
checks-02-routed,2026-12-24,eea60ea (checks) and 6cfb850 (flow),top,final,6.2,,-17.4,,,,324559,own checks on the routed top: scan 22 of 22; flat timing 20 pass and 8 miss (hold at tap inputs -1.0 ps func and -17.4 ps shift at SS; 17 top drivers without parasitics); targets 7 pass and 9 miss (IR; port skew 33.2 ps; partition insertion 306 ps)
top-06-signoff,2026-12-24,6cfb850 (flow) and 635a1c7 (RTL),top,signoff,6.3,0,-24.9,0,0,5335,37832,full signoff run with --record: FAIL; 23 pass incl. drc and lvs; hold -4.9 ps func and -24.9 ps shift at tap inputs; slew 141 pins; clock slew 1 pin; IR VDD 7.54% and VSS 2.26%; crossings configuration corrected and passing alone
synthesis-02-settings,2026-12-24,fa3dbc5 with trial settings on the make command line,top,floorplan,148.2,0,,,,3645,26448,ABC_AREA=1 with the Brent-Kung carry map (SYNTH_OPERATIONS_ARGS=-booth); committed settings 27190 cells and -9.1 ps after floorplan repair; ABC_AREA=1 with Kogge-Stone 33760 cells and +263.8 ps; no wire parasitics
partition-10-reset,2026-12-24,fa3dbc5 with uncommitted RTL and flow files,partition,floorplan,,,,,,4188,33495,rst registered at the partition port (first reset stage from the top); bench 16/16 and mutants pass; depth held at 118.26 um; grid sources at the 448 M6 crossings a net written by power_sources.py; IR with those sources on the partition-08 database 0.849% VDD and 0.880% VSS at a register file; tree, slew and grid not rebuilt
function-03-saturating,2026-12-24,fa3dbc5 with uncommitted rtl/sat,partition,function,,,,,,,,saturating revision: lock design bench pass (12 runs, 28.3 s); mutants in the report; no ECO on the routed partition
function-02-mutants,2026-12-24,fa3dbc5 with the uncommitted partition ring bench (landed in e95f696),partition,function,,,,,,,,partition ring bench as an extra bench: control mutants 17 of 20 with it and 14 of 20 by the design's own bench; all modules 26 of 30; top not run again (29 of 30)
top-07-bus,2026-12-24,e9500d5 (flow) with the top RTL of fa3dbc5,top,cts,-2.7,-2.7,-0.2,0,,3645,,bus over the partitions: die 440.262 x 275.130 um; placed and globally routed before the tree without overflow; tree stage outside make: registers 462 ps at SS; 4,577 hold buffers (858 at the first bus stage); not routed
handoff-01-views,2026-12-24,1b039f8 with the uncommitted hand-off scripts; databases of top-05 and partition-08,top,handoff,,,,,,,,first make handoff on the old databases: base folder written and its manifest check passes (15 files); views one corner a session in 96 to 138 s on one thread; clk clock tree path in the views follows the partition pins (181 to 202 ps at SS) while the top registers sit at 471 ps; saturating revision stopped without databases; 8 negative cases caught
function-04-tests,2026-12-24,1b039f8 with uncommitted bench and cases,partition,function,,,,,,,,register file counts; divider case with bit 26; exact status copy; saturate phase 1 and reset trials; mutants 29 of 30 and 19 of 20 in both revisions (28 and 16 by the own bench)
partition-12-eco-sat,2026-12-24,1b039f8 with the uncommitted ECO stage,partition,eco,,,,,,,,saturating revision as an ECO on the older routed partition: 160 cells added (36 flops) and 14 removed with no base cell moved; 3921 of 3921 claims proved by ABC; detailed route of the 259 touched nets stuck at 20 shorts and stopped; not run on the rebuilt base; no final database
top-08-tree,2026-12-24,1b039f8 (make) and trials with the flow changes of this record,top,cts,2.4,0,7.0,0,,,,"committed flow: 5,794 hold buffers and a global route stopped unconverged after 75 min; SLVT clock cells, chains ordered by leaf, HB delay cells and soft-bit pins over the partition rows: 1,521 hold buffers, setup +2.4 and hold +7.0 ps at the tree stage; global route without overflow after 50 min of rip-up at the strip centre; partition views of partition-09; not routed"
partition-11-tree,2026-12-24,4eb77ff and bb744b3 (flow) at 6 threads,partition,signoff,-65.1,,-52.3,0,0,4574,,"straps at 2.7 um (868 feed points a net): sign-off drop 0.44% VDD and 0.43% VSS; gates at the clock entry, SLVT tree and chains ordered by leaf: clk insertion 225.0 ps at SS in the view, 298 hold buffers at the tree stage; repair at global route skipped after GRT-0183; full signoff FAIL on setup (-65.1 ps SS), hold (-52.3 ps FF at a register file input) and slew (30 pins at SS, 431 ps)"
partition-13-repair,2026-12-25,70d4ba8 to a177980 (flow) at 6 and 8 threads,partition,eco,,,,30,,,,"GRT-0183 traced to repair buffers placed over the register files before legalization; routed repair stage: extracted timing equals sign-off (-65.1 setup SS, -52.3 hold FF), repaired to +9.1 setup SS and +10.0 hold FF before routing with 1,464 cells added (1,417 hold buffers); route over old wires stopped with DRT-1231; second global route at adjustment 0.25 kept 30 overflows at the band north edge; at 0.18 none (trial); second route at 0.18 clean (0 DRT violations, 61 min); partial sign-off (slack, electrical): setup -19.6 ps SS (3 endpoints), hold -18.1 ps FF (82), slew 43 pins SS and 67 FF"
top-09-route,2026-12-25,flow of e478dbc (run from its working tree on 4afab04),top,grt,14.6,0,9.7,0,,,,"middle soft-bit fence in two boxes and placement without routability inflation: global route without overflow after 5 extra rounds (2 min) against 50 min in top-08; tree stage setup +14.6 and hold +9.7 ps with 1,684 hold buffers, hold met in both modes at SS TT FF with placement estimates; the repair after global route stopped with DPL-0036 on 22 long-wire repeaters; not routed, no sign-off"
top-10-route,2026-12-25,working tree on b0771b8 (flow) at 6 threads,top,route,-101.0,,-19.1,0,0,,,"repair after global route skipped (SKIP_INCREMENTAL_REPAIR); route stage 6,842 s: global route without overflow after 5 rounds, detailed route clean after 7 iterations (106 min); extracted routed timing with the flow constraints: setup -101.0 ps SS (1 endpoint), hold -13.7 / -12.6 / -19.1 ps at SS / TT / FF, 4,859 slew violations (scan enable SE pins); routed repair stage: 1,480 cells added and 108 resized, to setup +33.1 ps SS and hold +8.0 ps FF before its second route; second route stopped in its first pass at 50%, 9,110 violations; finish and sign-off not reached"
partition-14-touchup,2026-12-25,72690fb and 161a980 (flow) at 8 threads,partition,touchup,,,,928,,,,"second repair on the extracted wires of partition-13's route: extracted timing equals sign-off (-19.64 setup SS, -18.07 hold FF); repaired to +8.3 setup SS and +10.0 hold FF before placement with 656 cells added (639 hold buffers), 2 nets split for slew; route over old wires: 303,489 violations in the first pass; incremental global route in a fresh session blind to other nets (probe) and did not end in 30 min; full global route of the repaired placement: 928 overflows after 30 rounds; detailed route 17,594 / 3,223 / 3,182 / 530 / 274 / 230 / 222 / 213 / 205 violations after nine passes; not finished, no database, no sign-off"
partition-15-touchup,2026-12-25,a20d523 (flow) at 8 threads,partition,touchup,-52.99,,-24.62,11,0,,,"touch-up with HB delay cells for hold at a 6 ps margin on the routed database of partition-13: repaired to +10.2 setup SS and +6.0 hold FF with 300 cells added (219 for hold, against 639); full global route 11 overflows (4 in its report), detailed route clean after 9 passes; routed again, setup -53.0 ps SS and hold -24.6 ps FF, 201 slew pins: the full route moves the wires that the repair saw; no finish, no sign-off"
top-11-reroute,2026-12-25,a20d523 (flow) by hand at 6 threads on the routed database of top-10,top,eco,-254.7,,-17.9,0,0,,,"routed repair then a full global and detailed route: repaired to +33.1 setup SS and +8.0 hold FF (1,480 added, 108 resized); global route no overflow (17 min), detailed route clean after 8 passes (about 140 min); routed again setup -254.7 ps SS (249 endpoints), hold -17.9 ps FF, 1,066 slew and 47 capacitance violations; stage reverted to routing only the changed nets over the old wires"
partition-16-eco,2026-12-25,e543eba (touch-up) and the commit of this record (finish) at 8 threads,partition,signoff,2.2,0,-21.4,0,0,4718.6,,"touch-up as an ECO over the routed wires: round 1 adds 317 cells, routes 4,993 nets again over the others (clean after 9 passes); full sign-off FAIL on hold only: -0.8 ps TT (1 endpoint) and -21.4 ps FF (50 register-file write inputs); setup +2.2 ps SS, no slew pin, drc lvs ir power equiv gatesim mutants pass; round 2 (170 more hold cells) stopped with 1,467 detailed-route violations after six passes"
partition-17-hold,2026-12-25,06b9104 (hold round) at 8 threads,partition,hold,-116.16,,3.55,,0,,,"hold alone at a 3 ps margin on the touched-up database of partition-16, routing only the changed nets: 124 endpoints, 132 cells added; detailed route clean after 32 passes (6,663 s); hold met at every corner (+3.55 ps FF) but 223 untouched nets lengthened by over 0.5 fF: setup -116.2 ps SS, 42 slew pins up to 462 ps; make reran it at 15a756d with the same pass counts; no finish, no sign-off"
partition-17-reroute,2026-12-25,8d0ff2a scripts by hand at 7 threads,partition,reroute,-118.13,,14.65,,0,,,"probe: wires of 210 lengthened or slow nets taken out and routed again from their guides on the hold round's database: clean after 34 passes (about 100 min) but longer still, 42 slew pins up to 552 ps, setup -118.1 ps SS; stage taken out at 7425c96"
partition-17-sat-trial,2026-12-25,06b9104 scripts by hand at 4 threads,partition,eco-sat,-10.10,,-3.75,,0,,,"saturating patch round on the final database of partition-16 (not a signed-off base), routing only the changed nets: patch 160 cells (35 flops), 25 removed, 4,214 of 4,214 equalities proved; repair added 105 (22 for slew, 83 for hold); 433 nets routed clean; 7 slew pins (418 ps), setup -10.1 ps SS, hold -3.75 ps FF"
partition-18,2026-12-26,0643094 and e498108 at 8 threads,partition,hold,2.16,,2.03,,0,,,"hold by RVT swaps on the touched-up database of partition-16, no wire moved: 152 data cells and 4 clock cells swapped (189 s); setup +2.16 ps SS, hold +13.37 / +11.83 / +2.03 ps at SS / TT / FF; full sign-off FAIL only on the two stale pending hold rows (nothing failed under them)"
partition-19,2026-12-26,e498108 with the hold rows out of signoff/pending,partition,signoff,2.16,,2.03,,0,,,"full sign-off of the partition-18 database at 8 jobs (1,286 s): SIGNOFF PASS, 28 checks passed; IR 0.437% VDD / 0.434% VSS, power 59.97 mW, clock slew 32.4 ps TT, port skew 31.9 ps SS"
top-13-slew-hold,2026-12-26,working tree on 0643094 (flow) at 4 threads,top,grt,-64.02,-64.02,-19.65,0,,,,"tree stage leaves the scan_en tree where placement spread it and repairs slew after the stitch (1,194 buffers): slew 4,145 to 0 at the tree stage and 4,684 to 70 at global route (69 on one 98-pin scan_en leaf); a repair after global route stopped with DPL-0036 and was taken out; no detailed route; RVT swaps on the routed database of top-10 (519 data, 2 clock cells): func hold met at SS TT FF (+2.5 ps FF), shift hold -31.5 ps FF at tap inputs with only an RVT port buffer left; setup -101.0 ps SS unchanged (fit clock gate enable, all-SLVT path reaches -3.7 ps)"
partition-20,2026-12-26,117c487 at 8 threads on the final database of partition-18,partition_sat,eco-sat,2.34,,2.03,,0,4744.6,,"saturating patch round on the signed-off base: patch 160 cells, repair 47, 25 removed, 2,787 nets routed again with their neighbours (clean after the passes 7,013 / 864 / 615 / 133 / ... / 0); hold -11.34 ps mended by 30 RVT swaps; sign-off FAIL: equiv, rtl and gatesim on 5 ring node registers (patch substitution accepted on simulation), 13 SE slew pins at SS (333 ps) and 3 unbuffered reset ports; frozen pass, eco_cells 207 of 300, slack pass"
top-14-route,2026-12-26,117c487 at 4 (tree) and 6 (route) threads on the partition-18 views,top,route,-28.7,,-28.3,0,0,,,"tree stage with the scan enable tree left in place: 638 slew pins repaired to 0 (1,191 buffers), 1,766 hold buffers; global route no overflow, 354 slew pins; detailed route clean after 6 passes (6,761 s); extracted: 481 slew pins, setup -28.7 ps SS (2 endpoints), hold -28.3 / -24.0 / -26.4 ps func SS/TT/FF and -40.9 ps shift SS; RVT swaps (make top-hold) take func hold to -16.5 / -16.0 / -22.7 ps; no routed repair, finish or sign-off"
partition-21,2026-12-26,f72287b and f63f5e8 at 8 threads on the final database of the signed-off base,partition_sat,eco-sat,2.34,,1.20,,0,4744.6,,"patch checked before routing: round 1 refuted the same 5 ring node endpoints, round 2 (171 cells, 32 removed) proved 4,738 of 4,738; 216 cells added, route clean after 7 passes; hold round: 1 SLVT driver for 19 slew pins, 33 RVT data swaps (a clock gate swap failed the frozen clock tree in sign-off partition-sat-02 and is no longer allowed); sign-off partition-sat-04 SIGNOFF PASS, 29 checks, eco_cells 216 of 300"
top-15-eco,2026-12-26,e4dcd2e and dbb7c3e at 6 (repair) and 8 (finish) threads on the routed database of top-14,top,eco,25.2,,-19.6,,0,,,"routed repair in place: 177 tap-leaf delay buffers out and 15 leaves hung one tree level up (30 nets routed again: 399 / 75 / 74 / 0 violations), then 58 SLVT (26 slew drivers, 32 setup cells) and 153 RVT swaps (5,113 s); sign-off top-full FAIL: hold func -19.6 / -10.0 / -14.5 ps and shift -39.6 / -30.0 / -34.5 ps SS/TT/FF at tap inputs, 402 slew pins (soft-bit bus, 740 ps), port skew 94.8 ps, one clock pin 149 ps TT, IR 1.78% / 1.79%; setup met; the hold and setup figures here are sign-off's"
partition-22,2026-12-26,e4dcd2e at 5 jobs,partition,signoff,2.16,,2.03,,0,,,"make rebuilt the hold stage (same 152 data and 4 clock RVT swaps as partition-18) and the finish; full sign-off SIGNOFF PASS, 29 checks"
partition-23,2026-12-26,dbb7c3e at 5 jobs on the database of partition-21,partition_sat,signoff,2.34,,1.20,,0,,,"full sign-off of the saturating revision (build/signoff/partition-sat-full): SIGNOFF PASS, 30 checks"
top-sat-01,2026-12-26,b230638 at 4 jobs on the final top of top-15 with the saturating partition merged,top_sat,signoff,,,-19.6,,,,,"make top-sat-final merge (168 cells equal to the revision's GDS) and sign-off top-sat-full: fails on the items of top-15 (hold, slew, port skew, one clock pin, IR 1.78% / 1.79%)"
handoff-02,2026-12-26,dbb7c3e,both,handoff,,,,,,,,"hand-off folders of both revisions from top-15 and the partitions of partition-22 and partition-21, 15 of 15 files in each manifest; LEF, Liberty and SDC committed under views/ and [[rebuilt]] 6 of 6 at each top"
checks-03,2026-12-26,b230638,both,checks,,,,,,,,"scan flush of all chains on the final databases of both revisions: 22 of 22 items each (partition chains 1,544 / 1,545 base and 1,572 / 1,552 saturating; top chains 1,925 to 1,928 and 1,934 to 1,955)"
top-16a-route,2026-12-26,0dc6787 at 12 threads from the placed top of top-14,top,route,-205.9,,-24.6,0,0,,,"tree stage balanced to the latest leaf (clk 459 to 495 ps at SS on estimates), lone-flop clock buffer, tap inputs repaired 20 ps past their hold budget with HB1 to HB3 (2,635 hold buffers, setup -26.1 ps on estimates); a slew repair on global routes stopped at DPL-0036 and was taken out; global route 815,501 um, no overflow; detailed route clean (4,670 s); extracted at SS: setup -205.9 ps on 138 tap inputs whose HB3 cells drove the north-edge wires, hold -24.6 ps on 124 tap inputs; port registers +44.4 ps from the mean at SS, +62.3 ps at FF (own timing); routed clock step stopped before its route"
top-16b-tree,2026-12-26,ed9f616 at 12 threads from the placed top of top-14,top,cts,14.8,0,2.0,,,,,"as top-16a, with the hold repair's delay cells on input wires moved beside the cells they serve (2,209 cells; 291 of 291 tap-input HB3 in the strip, against 3 of 291): setup +14.8 ps, TNS 0, no slew violation left on placement estimates"
top-16b-route,2026-12-26,ed9f616 at 12 threads on the tree database of top-16b,top,grt,-46.5,-46.5,-28.5,0,,,,"global route 740,874 um, no overflow, 118 slew pins on global-route parasitics (641 in top-16a), one setup endpoint (reset to the fit engine's clock gate enable); detailed route stopped in its second pass when the global-route fix of 4a382ed was found"
top-16c-route,2026-12-26,4a382ed at 12 threads on the tree database of top-16b,top,route,-46.7,,-23.0,0,0,,,"global routing through a copy of the partition abstract without its M5 obstruction (M5 closed by region adjustments): 687,613 um, no overflow, 35 slew pins on global-route parasitics; detailed route clean (3,539 s); bus nets into the middle and last stages routed at 1.00 of their span (median, max 1.12), none detoured, 6,839 um on M2 and M3 against 58,620 in top-15; extracted at SS (own timing): setup -46.7 ps on the clock gate enable alone, hold -23.0 ps on 77 tap inputs, 126 slew pins (3 on the bus), port registers within 31.5 ps of the mean at SS and 18.6 ps at FF; routed repair, final and sign-off not run"
checks-04,2026-12-26,373ff5b and 424bc80 at 2 threads on the final databases of partition-22 and top-15,both,checks,,,,,,,,"own IR check fed at the sign-off configuration's points (squares stretched to the nearest via): partition 1.066% VDD / 1.501% VSS (vectorless); top with each partition at one node 1.889% / 1.941%, with each partition's current over 31 by 28 tiles 1.540% / 1.426%, worst in the middle channel beside the strip"
top-16-eco,2026-12-26,65382bd at 12 threads on route top-16c,top,eco,5.6,,-12.2,,0,,,"clock step tried first (4429560): DRT-1231 on an untouched SE pin, then 72 routing violations left beside the supply rails after 43 passes, so left out by default; swaps only: 5 slew drivers and 5 setup cells to SLVT, 228 cells to RVT; flow constraints at SS: setup +5.6 ps, hold -12.2 ps on 24 tap inputs; 63 slew pins; repair 249 s, finish 362 s"
handoff-03,2026-12-26,65382bd at 6 threads,both,handoff,,,,,,,,"hand-off folders of both revisions from top-16 and the partitions of partition-22 and partition-21, 15 of 15 files in each manifest; the top's Liberty now has 2,645 timing groups at SS with clock-to-output arcs on all 543 clocked outputs (589 groups and none on the soft-bit outputs in handoff-02); LEF unchanged"
checks-05,2026-12-26,65382bd at 3 threads on the final databases of partition-22 and top-16,both,checks,2.2,,-26.4,,,,,"flat timing: setup met in both modes at SS and FF, hold met in func at SS, -1.3 ps in func at FF inside u_part_x3, -26.4 / -18.8 ps in shift at SS / FF at tap inputs, boundary +1.9 ps; targets: port skew 68.5 / 33.2 ps, IR top 1.502% / 1.368% (spread), totals 2.568% / 2.869%, other targets met; scan flush 22 of 22 (base), lengths as in checks-03"
top-16,2026-12-26,65382bd at 6 jobs on the final top of top-16-eco,top,signoff,5.6,,-21.9,,0,121130,,"full sign-off (build/signoff/top-full, 4,527 s): SIGNOFF FAIL; open: hold (func met at SS and TT, -1.9 ps at FF; shift -11.9 / -16.8 / -21.9 ps at tap inputs), slew 52 / 42 / 60 pins (worst 387 ps), IR 1.78% / 1.79%; failed: two pending rows with nothing left under them (port skew 31.5 ps and clock slew 25.1 ps now pass) and the record check (figures moved), renewed by --record runs of placement, slack and routing; DRC, LVS, routing, rebuilt 6 of 6 pass"
top-sat-02,2026-12-26,65382bd at 6 jobs on the final top of top-16 with the saturating partition merged,top_sat,signoff,5.6,,-21.9,,0,121130,,"full sign-off (build/signoff/top-sat-full, 3,754 s of DRC): the same items and figures as top-16 (IR 1.78% / 1.79%)"
top-17-eco,2026-12-27,592d6da at 7 threads on route top-16c,top,eco,5.6,,-19.5,,114,,,"routed repair with a new step (eco_hold.tcl) after the swaps: 269 HB1-HB3 hold buffers on the tap inputs and five slew fixes (two nets split, three INVx2 drivers resized), estimated hold +3.9/+7.3/+2.0 ps at SS/TT/FF with setup unchanged at +5.6 ps and no slew pin left; its incremental route stopped once at DRT-1231 on an untouched SE pin and then kept 114 violations through 64 passes, nearly all between the supply rails and clock tree nets that no change touched (as the clock step of top-16), and the refill stopped at DPL-0050 (no RVT filler); no database; the step is out of the default flow (runs/top-17-hold.rst)"
top-17-feed,2026-12-27,f34fcbd with an uncommitted power_sources.tcl (taken back) on the final top of top-16,top,ir,,,,,,,,"trial: the chip M8 rows at the same 35 um pitch with one along the strip centre line (7 rows, 567 points a net, against 8 rows and 648): sign-off ir 2.11% VDD / 2.11% VSS at u_part_y1 (1.78% / 1.79% before), saturating revision 2.12% VSS; own check 1.542% / 1.482%, worst at the die south edge 30 um from a row (1.502% / 1.368% before); taken back (runs/top-17-feed.rst)"
checks-06,2026-12-27,f34fcbd with the trial feed of top-17-feed at 3 threads on the final databases of partition-22 and top-16 (rebuilt by top-17),both,checks,,,,,,,,"make check-targets only (check-flat-timing not run, so port skew and insertion read no figure): partition IR 1.066% / 1.501% as before; top IR with the trial feed 1.542% / 1.482%; utilization, SLVT, aspect, channels and soft-bit latency pass as in checks-05"
function-05,2026-12-27,197aa90 to a49514c,both,function,,,,,,,,"crossing with the returned toggle: lock, design, bench, mutants and coverage pass at nse_top, nse_partition and nse_partition_sat; new ring reset and reset pair sweeps fail on the crossing of 0536ed8 (base L-22 and L-20 to L-3, P-25 to P-5, pair +46 to +61) and pass on the new; top mutant 10 (endless configuration re-send) killed by a configuration latency check in the ring run"
partition-24,2026-12-27,"197aa90 (RTL) and 83cab36 (DRC repair stage) at 8 threads from an empty build folder, over two sessions",partition,signoff,9.5,,5.5,0,0,4659.0,35514,"synthesis 273 s, floorplan 65 s, placement 484 s, clock tree 455 s, route 6229 s to 0 violations, routed repair 8024 s (414 cells, 2 M4 shorts left), touch-up about 4200 s (55 cells), routed DRC repair 1247 s (70 nets on widened guides: 282 / 111 / 111 / 9 / 4 / 0), hold stage 119 s with no swap, finish 164 s; first sign-off FAIL on hold in shift at the returned toggle's synchronizer (-103.5 ps at SS); with the shift constraints' crossing cut, full sign-off with --record: SIGNOFF PASS, 29 checks, setup +9.5 ps SS, hold +23.1 / +15.8 / +5.5 ps, IR 0.437%"
partition-25-sat,2026-12-27,0b22e32 at 6 threads on the final database of partition-24,partition_sat,signoff,10.57,,2.01,,0,4687.7,,"patch 192 cells (41 flops), 21 removed, plan proved 4,225 of 4,225 in round 4; patch round 223 cells added, route 7,714 / 921 / 635 / 88 / 30 / 29 / 29 / 0; setup -4.00 ps and hold -10.77 ps after it, then SLVT setup swaps (3), base hold round (4 RVT) and an RVT swap of the new register overflow_b2 (scan input path with no cell): setup +10.57 ps SS, hold +2.01 ps FF; endpoint check 4,741 of 4,741 proved; sign-off: frozen passes; electrical fails on slew at one scan-enable net (47 pins, 348.7 ps), which the flow's timing missed for want of parasitics on the patch's new instances"
top-18,2026-12-27,0b22e32 at 8 threads on the views of partition-24 (views/partition),top,signoff,31.1,,-18.7,0,0,5219.0,37243,"floorplan of top-16; tree stage 337 s (setup +4.79, hold +2.24 ps on estimates, 2,251 hold buffers), route 4,798 s (global 686,794 um, detailed 9,426 / 961 / 678 / 3 / 0), routed repair 252 s (swaps only), finish 326 s; full sign-off 4,418 s: SIGNOFF FAIL, 26 pass (DRC, LVS, equiv, gatesim, setup +31.1 ps), open: hold in shift -10.1 / -13.6 / -18.7 ps at tap inputs (func met), slew 87 / 57 / 62 pins (446.3 ps), IR 1.775% / 1.783%; failed: port skew at FF 47.2 ps against 45.45 ps, record"
handoff-04,2026-12-27,0b22e32 at 2 threads,both,handoff,,,,,,,,"hand-off folders of both revisions from top-18 and the partitions of partition-24 and partition-25-sat, 15 of 15 files in each manifest; every one of the 1,802 signal pins of each Liberty view has its arcs; committed under views/base and views/sat, make handoff-check-committed passes"
checks-07,2026-12-27,14ad9e8 at 3 threads on the final databases of partition-24 and top-18,both,checks,9.5,,-51.9,,,,,"scan flush 22 of 22 (base revision); flat setup met in both modes at SS and FF; flat hold: func +6.7 ps SS, -5.2 ps FF at a tap-to-partition path; shift -35.9 / -51.9 ps inside u_part_y1 on the returned toggle's synchronizer, which the top's shift constraints do not cut for the partition copies; soft-bit latency 3 cycles, SLVT 3.4%, insertion 264.0 ps; misses: port skew 49.7 / 48.2 ps, partition starting utilization 52.18%, IR partition 1.180% / 1.138%, top 1.488% / 1.415%"
partition-26,2026-12-28,"ce55014 on the final database of partition-24, sign-off at 2 jobs",partition,signoff,9.5,,5.5,,0,4659.0,35514,"abstract with routing and cut layer obstructions only (LVTN, LVTP, SLVTN, SLVTP left out), views released again (TT view: scan_en's two timing groups in the other order, same figures); full sign-off with --record: SIGNOFF PASS, 29 checks, the figures of partition-24"
partition-27-sat,2026-12-28,"5e75f39 at 6 threads on the final database of partition-24, sign-off at 4 jobs",partition_sat,signoff,10.28,,1.89,,0,4687.7,,"patch creates 3 module instances for its new cells (u_clear_crossing and its synchronizers); plan proved 4,225 of 4,225 in round 4; 222 cells added, route 7,510 / 886 / 633 / 71 / 34 / 35 / 20 / 20 / 0; hold round's slew pass read 59 pins over and swapped place3166 to SLVT; setup +10.28 ps SS, hold +1.89 ps FF; endpoint check 4,741 of 4,741 proved; full sign-off with --record: SIGNOFF OPEN, 28 passed, open: slew on 2 pins at SS (320.7 and 320.1 ps)"
top-19,2026-12-28,"2d81bfc (flow) at 7 threads on the views of partition-24 (ce55014), sign-off at 6 jobs",top,signoff,6.9,,-11.0,0,0,5356.3,39007,"flow caps nets at 32 loads, tap hold margin 45 ps in the tree stage, shift constraints cut the partitions' crossing registers; tree stage 334 s (3,255 hold buffers), route 4,791 s (8,981 / 1,103 / 584 / 2 / 0), routed repair 253 s (swaps only), finish 344 s; full sign-off with --record: SIGNOFF FAIL, 26 pass (DRC, LVS, setup +6.9 ps, func hold +2.4 ps at FF, port skew); open: shift hold at inputs -1.4 ps TT / -11.0 ps FF (54 endpoints), slew 4 pins at SS (394.5 ps, soft-bit west repeaters), IR 1.775% / 1.783%; failed on pending rows of top-18 with nothing under them (electrical, slack, clocks, record)"
handoff-05,2026-12-28,0439fc8 and 4688397 at 2 threads,both,handoff,,,,,,,,"hand-off folders of both revisions from top-19 and the partitions of partition-24 and partition-27-sat, 15 of 15 files in each manifest; every one of the 1,802 signal pins of each Liberty view has its arcs; committed under views/base and views/sat, make handoff-check-committed passes"
checks-08,2026-12-28,ce55014 at 3 threads on the final databases of partition-24 and top-19,both,checks,6.9,,-3.8,,,,,"scan flush 22 of 22; flat setup met in both modes at SS and FF; flat hold inside the partition copies met in both modes (shift +38.0 ps SS, +12.9 ps FF); misses: tap-to-partition hold -3.8 ps at FF in both modes, port skew 51.3 / 51.2 ps, partition starting utilization 52.18%, IR partition 1.180% / 1.138%, top 1.488% / 1.415%, totals 2.668% / 2.553%; SLVT 3.5%, insertion 264.0 ps, soft-bit latency 3 cycles"
top-sat-03,2026-12-28,3224f52 (pending rows as committed in dd60172) at 6 jobs on the final top of top-19 with the saturating partition of partition-27-sat merged,top_sat,signoff,6.9,,-11.0,0,0,5356.3,39007,"full sign-off with --record (build/signoff/top-sat-full, about 3,300 s): SIGNOFF OPEN, 26 passed incl. DRC, LVS, macros (the abstracts agree) and power; open: ir 1.777% / 1.785%, shift hold and slew as the base revision, levels (the revision's partition is open)"
function-06,2026-12-28,4915b7a and 336c689,both,function,,,,,,,,"flag_reset (seven minimum ring resets 0.03 to 2.0 ns after a ring_clk edge) fails at 0.03 to 0.7 ns on the reset control of 73c636a and passes on 4915b7a; the saturate run ends with it (twelve runs a configuration) and fails at 0.03 to 0.45 ns on the old control; negative case crossing_reset_apart fails as it must"
partition-30,2026-12-28,"336c689 (partition flow of 83cab36) at 8 threads, sign-off at 3 jobs",partition,signoff,9.5,,5.5,,0,4659.0,35514,"rebuilt from synthesis on an empty machine in 12,227 s; every stage figure and the four views equal to partition-24 and the committed ones; full sign-off with --record: SIGNOFF PASS, 29 checks; mutant survivor 100 (control)"
top-20,2026-12-28,"4915b7a (RTL) and bc1ec96 (flow) at 7 threads on the committed partition views, sign-off at 6 jobs at 6ef9cad",top,signoff,28.2,,0.5,0,0,5397.2,,"tree-stage hold margins 25 ps (ring, soft-bit, scan) and 55 ps (tap), 771 drive-4 upsizes; 3,762 hold buffers; route 9,154 / 1,021 / 537 / 22 / 0; full sign-off: SIGNOFF FAIL, 24 passed, shift hold met (+0.5 ps FF); open: slew 1 pin 342.3 ps at a ring input buffer; failed: crossings (new synchronizer unlisted, entry added after), clocks (port skew 47.9 ps at FF), power, ir and levels errored (partition report not yet written)"
handoff-06,2026-12-28,6ef9cad at 3 threads,base,handoff,,,,,,,,"base hand-off folder from top-20 and partition-30, 15 of 15 files in the manifest; views/base written again (LEF unchanged); the saturating revision not written"
partition-32,2026-12-29,"68a00e8 (partition flow of 83cab36) at 8 threads, sign-off at 3 jobs",partition,signoff,9.5,,5.5,,0,4659.0,,"rebuilt from synthesis on an empty machine in 9,884 s; route 11,261 / 1,792 / 1,385 / 84 / 31 / 31 / 0 as in partition-30; the four views byte-equal to views/partition; SIGNOFF PASS, 30 checks; mutant survivor 100 unanswered"
top-21,2026-12-29,"68a00e8 (flow of bc1ec96, RTL of 4915b7a) at 7 threads (finish at 4) on the committed partition views, sign-off at 6 jobs",top,signoff,28.2,,0.5,0,0,5397.2,,"top-20's layout built again (route 9,154 / 1,021 / 537 / 22 / 0, routed repair figures and hand-off views equal); SIGNOFF FAIL, 26 passed: rebuilt (hand-off not yet written; passes alone after it) and record (power_mw missing; recorded 505.68 mW); open slew 1 pin 342.3 ps, port skew FF 47.9 ps (cause: six north leaves of the first soft-bit stage 150 um of wire off one tree repeater, balanced at SS only), IR 1.775 / 1.783%; crossings, power, levels pass; mutant survivor 98"
partition-33-sat,2026-12-29,"68a00e8 at 6 threads on the final database of partition-32, sign-off at 6 jobs",partition_sat,signoff,10.6,,2.0,,0,4687.75,,"ECO of 223 cells, route 7,714 / 921 / 635 / 88 / 30 / 29 / 29 / 0; 4,741 of 4,741 endpoints proved; no slew pin over 320 ps (pending row removed); SIGNOFF PASS, 29 checks, recorded; mutant survivor 102 unanswered"
handoff-07,2026-12-29,68a00e8 at 2 threads,both,handoff,,,,,,,,"hand-off folders of both revisions from top-21, partition-32 and partition-33-sat, 15 of 15 files in each manifest; views/base byte-equal to handoff-06; views/sat written again (LEF unchanged); rebuilt 6 of 6 in each revision"
top-sat-04,2026-12-29,"68a00e8 on the final top of top-21 with the saturating partition of partition-33-sat merged; timing at 4 jobs, full sign-off at 9 jobs",top_sat,signoff,28.2,,0.5,0,0,5397.2,,"timing-only run with --record renewed setup (+28.157 ps) and excepted endpoints (617); stale pending rows (shift hold TT/FF, slew TT) removed; full sign-off SIGNOFF OPEN, 27 passed, open slew 1 pin 342.3 ps, port skew FF 47.9 ps, IR 1.776 / 1.785%; all figures recorded; mutant survivor 101 (= top survivor 98)"
