Runs
====

One row per run that decided something. Times are for 8 threads. WNS and TNS are setup at SS with 5% OCV
and 30 ps uncertainty, from the flow's own report at the stage reached; hold is not judged before the
clock tree. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 8 8 8 8 8 14

   * - run
     - level
     - stage
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - E1
     - polar_engine
     - synthesis
     - 06a2586
     - \-
     - \-
     - \-
     - \-
     - \-
     - 66,665 cells, 9,126 um2
   * - E2
     - polar_engine
     - detailed placement
     - 8b8d498
     - 0 (+22 slack)
     - 0
     - \-
     - \-
     - \-
     - 53,384 cells, 7,150 um2 cells and taps, 43.8%
   * - E3
     - polar_engine, LIST_SIZE 2
     - synthesis
     - 8b8d498
     - \-
     - \-
     - \-
     - \-
     - \-
     - 35,365 cells, 5,085 um2
   * - E4
     - polar_engine, LIST_SIZE 8
     - synthesis
     - 8b8d498
     - \-
     - \-
     - \-
     - \-
     - \-
     - 118,079 cells, 15,915 um2
   * - E5
     - polar_engine
     - detailed placement
     - da80208
     - 0 (+49.5 slack)
     - 0
     - -9.2 at SS, ideal clocks
     - \-
     - \-
     - 53,163 cells, 7,104 um2 cells and taps, 51.7%
   * - T1
     - pdcch_decoder
     - detailed placement
     - 3639bc1
     - -483 (-45.7 after a separate repair session)
     - -1,652 after repair
     - +2.6 at SS, ideal clocks
     - \-
     - \-
     - 30,347 cells of its own, 4,640 um2
   * - T2
     - pdcch_decoder
     - detailed placement
     - da80208
     - -283.6
     - -450,899
     - +6.2 at SS, ideal clocks
     - \-
     - \-
     - 30,210 cells of its own, 4,594 um2
   * - M1
     - pdcch_decoder
     - mutants
     - da80208
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25 of 30 and 12 of 20 caught
   * - M2
     - pdcch_decoder
     - mutants
     - b79fa31
     - \-
     - \-
     - \-
     - \-
     - \-
     - 27 of 30 and 17 of 20 caught
   * - E6
     - polar_engine
     - routed, final report
     - b79fa31
     - +5.9 at global route
     - 0
     - +10.0 after the tree
     - 0
     - 0
     - 55,359 cells synthesized
   * - S1
     - polar_engine
     - sign-off of E6
     - b79fa31
     - -5.5
     - -14.7
     - +9.3
     - \-
     - 0 judged
     - 7,378 um2 of cells
   * - T3
     - pdcch_decoder
     - clock tree
     - b79fa31
     - -28.7 after repair
     - -37.6
     - +10.0 (AXI hold left to sign-off)
     - \-
     - \-
     - 30,307 cells of its own, taps at 324.6 ps, spread 0.3 ps
   * - E7
     - polar_engine
     - routed, ECO
     - b79fa31 and the flow of this record
     - +20.4 at global route
     - 0
     - +10.0
     - 0
     - 0
     - 55,359 cells synthesized, 7,385 um2 of cells
   * - S2
     - polar_engine
     - sign-off of E7
     - as E7
     - +23.8
     - 0
     - +9.8
     - \-
     - 0 judged
     - 48.5 mW at SS; IR drop 1.56% and mutants 24 of 30 open
   * - S3
     - polar_engine
     - whole sign-off, recorded
     - c0b8098
     - +23.8
     - 0
     - +9.8
     - \-
     - 0 judged
     - SIGNOFF OPEN: 25 passed; IR drop 1.56% and mutants 25 of 30 open
   * - T4
     - pdcch_decoder
     - detailed routing, not converged
     - c0b8098
     - -24.8 at global route
     - -108.3
     - +10.0 (AXI hold left to sign-off)
     - 0
     - 6,559 after iteration 2
     - taps 327.0 ps, spread 0.3 ps, top flops 545.5 ps, engine flops 537.3 ps
   * - E8
     - polar_engine
     - routed with the register-file grid, ECO
     - 1eaa863 (grid 1f3023c)
     - +18.4 at global route, +26.3 after ECO
     - 0
     - +8.8 after ECO (3 misses of -2.2 before it)
     - 0
     - 0 (ECO: 0, with the cleared cell of eco_clear.txt)
     - 55,359 cells synthesized, 7,384 um2 of cells
   * - S4
     - polar_engine
     - whole sign-off, recorded
     - eeeb652
     - +26.3
     - 0
     - +8.8
     - \-
     - 0 judged
     - SIGNOFF OPEN: 26 passed; IR drop 0.77% VDD, 0.67% VSS open; 48.4 mW; mutants 27 of 30, 18 of 20
   * - T5
     - pdcch_decoder
     - detailed routing, 8 markers left at this pass's end
     - 834c11d
     - +4.2 at global route
     - 0
     - +10.1 (AXI hold left to sign-off)
     - 0
     - 12,597, 2,054, 1,453, 136, 69, 20, 8
     - taps 328.0 ps, spread 0.3 ps; port registers -12.0 to +18.7 ps of the mean (placement parasitics)
   * - E9
     - polar_engine
     - ECO again on E8 with the strap step
     - 1d93002
     - +26.4 (S5)
     - 0
     - +8.8 (S5)
     - 0
     - 0 (five strap pairs, 2,304 nets routed again)
     - 55,359 cells synthesized
   * - S5
     - polar_engine
     - whole sign-off, recorded
     - 1d93002
     - +26.4
     - 0
     - +8.8
     - \-
     - 0 judged
     - SIGNOFF FAIL: 26 passed; ir at 0.28% VDD, 0.27% VSS, failed only on its stale pending row
   * - S6
     - polar_engine
     - whole sign-off
     - e7fda99
     - +26.4
     - 0
     - +8.8
     - \-
     - 0 judged
     - SIGNOFF PASS: 27 passed; 48.4 mW; mutants 27 of 30, 18 of 20
   * - T6
     - pdcch_decoder
     - detailed routing and finish, before the top's ECO
     - e7fda99
     - +0.6 at global route
     - 0
     - \-
     - 0
     - 12,491, 1,989, 1,292, 110, 33, ... 0 after 55 iterations
     - 96 port-skew buffers; port registers -10.7 to +17.9 ps of the mean (placement parasitics)
   * - T6 ECO
     - pdcch_decoder
     - four ECO rounds on T6; routing stopped in its second iteration
     - 267ded3
     - \-29.9 before (trial timing run), +5.2 after round 1 (flow)
     - \-
     - \-94.9 before (scan shift, SS); 3 + 172 + 44 + 5 hold buffers
     - \-
     - 13,580 after the first iteration of 4,451 nets
     - 317 buffers for transition in round 1
   * - T7
     - pdcch_decoder
     - T6's ECO again (cells locked in legalization, setup margin 15 ps), every net rerouted on kept guides
     - 48286aa
     - \-272.5 at sign-off (S7)
     - \-
     - +4.9 at sign-off, both modes
     - \-
     - 12,728, 2,021, 1,539, 109, ... 0 after 62 iterations (first try: DRT-1231 in iteration 3)
     - 303 HB1xp67 buffers from the ECO's repairs (barred cells not barred)
   * - S7
     - pdcch_decoder
     - whole sign-off on T7 (``signoff run ... --record``)
     - 48286aa
     - \-272.5 (59 endpoints)
     - \-4,699
     - +4.9
     - \-
     - drc: 4,680 M4.W.3, 13 V4, 36 V5 in 374 of 1,870 windows
     - SIGNOFF FAIL: 23 passed; failed structure, grid, ir, drc, slack, electrical; 395.1 mW
   * - T8
     - pdcch_decoder
     - T6's ECO with barred cells barred and a first round on placement estimates (port buffers, transition)
     - d13adff
     - +3.2 (trial timing run)
     - 0
     - \-2.3 (FF, scan shift); 5 + 404 + 53 + 36 hold buffers
     - \-
     - 12,470, 2,089, 1,545, 99, 47, ... 0 after 27 iterations
     - trial ``--only timing``: setup +3.2 ps (SS), hold -2.3 ps (FF, scan shift, 2 endpoints), 8 scan-out buffer inputs over 320 ps (1.2 ns)
   * - S8
     - polar_engine
     - whole sign-off on E9 with the register files' supply vias redrawn (stage ``final``)
     - 06ef05b
     - +26.4
     - 0
     - +8.8
     - \-
     - 0 judged
     - SIGNOFF PASS: 27 passed; static drop 0.298%

   * - T9
     - pdcch_decoder
     - from floorplan: denser M7/M8/M9 grid, abstract with cut obstructions, engine GDS with redrawn vias; ECO stopped after round 3
     - 06ef05b
     - +5.2 at global route (flow's SDC)
     - 0
     - +10.0 at global route; ECO rounds 0 to 3: 21 + 431 + 2,042 hold buffers at 20 ps margin
     - 0
     - 12,510, 2,030, 1,543, 114, 54, ... 19 after 64 iterations, all at engine_id pins
     - static drop 1.66% VDD, 1.93% VSS (PDNSim on the placed database); trial --only grid,ir,drc,routing on the base variant: grid passes, no M4.W.3 or V4/V5 spacing left
   * - T10
     - pdcch_decoder
     - T9's placement with the balanced clock tree (gate roots) and the M7 trunk guides
     - 67c401f
     - +0.4 at global route (flow's SDC)
     - 0
     - +10.0 at global route
     - 0
     - 12,448, 2,028, 1,558, 82, 55, 59, 32, 31 after 8 iterations (capped trial)
     - routed: skew over both levels 40.5 ps (T9: 214.5), tap spread 7.8 ps (T9: 15.1), insertion 489.1 ps; at CTS 37.3 ps
   * - T11
     - pdcch_decoder
     - from synthesis with every fix (dense grid, abstract with cut obstructions and the corrected pin rule, engine GDS, gate roots and balanced branches, M7 trunk guides); ECO rounds 0 to 4
     - ef80304
     - -2.4 against the 5 ps margin at global route (flow's SDC)
     - 0
     - +10.0 at global route; ECO: 2 + 1 + 105 + 1,923 hold buffers
     - 0
     - 12,324, 1,967, 1,390, 37, 9, ... 0 after 15 iterations (96 minutes); ECO's reroute 0 after 15
     - tap spread 0.3 ps at CTS, top flops 536.7 to 580.3 ps against 548.7 ps at the engines' flops
   * - S9
     - pdcch_decoder
     - sign-off of T11's ECO variant, stopped after 23 checks once two had failed
     - ef80304
     - +8.5 (SS, func)
     - 0
     - \-3.4 (FF, scan shift, 12 endpoints), -0.3 (TT, scan shift)
     - \-
     - not reported
     - 18 passed (grid with the new bumps), 3 N/A, electrical fails (4 pins up to 341.6 ps at SS); ir, drc, routing, power, lvs not reported
   * - T11 final
     - pdcch_decoder
     - stage eco-final on T11's ECO database: transition at SS, hold at FF in scan shift, touched nets routed
     - f8eb9af
     - +8.3 (sign-off's slack check alone, both modes)
     - 0
     - +5.0 (FF); 5 + 43 buffers
     - \-
     - 1,507, 1,153, 1,140, 33, 5, 5, 0 (343 nets); routing check passes
     - static drop 1.65% / 1.92%; clock_insertion, scan_shift and both shares pass; flat setup -1.5 ps at SS; drc and the whole sign-off not run
   * - S10
     - pdcch_decoder
     - whole sign-off of T11 variant final; one routing session killed for memory while project checks ran beside it
     - 6986ae9
     - +8.3 (SS, func)
     - 0
     - +5.0 (FF, scan shift)
     - \-
     - 0 beyond stock rules
     - SIGNOFF FAIL on the killed session only (28 passed); not a result of the design
   * - S11
     - pdcch_decoder
     - whole sign-off of T11 variant final, run again alone
     - 6986ae9
     - +8.3 (SS, func)
     - 0
     - +5.0 (FF, scan shift)
     - \-
     - 0 beyond stock rules (374 of 1,870 windows)
     - SIGNOFF PASS, 29 checks; drop 1.65% / 1.92%; 395.5 mW; flat timing +8.3 / +5.0 ps on its outputs
   * - S12
     - both
     - ``make signoff`` in a clone at 7f26f43: top ECO and eco-final rebuilt, both sign-offs, layout checks
     - 7f26f43
     - +8.3 (SS, func)
     - 0
     - +5.0 (FF, scan shift)
     - \-
     - 0 beyond stock rules (S11's windows)
     - SIGNOFF PASS at both levels (26 and 28 checks, lock N/A in a clone); databases identical to T11's; every layout check passes with S11's figures
   * - S13
     - polar_engine
     - ``signoff run --release`` on E9 variant ``final`` (as S8), lock beside the project
     - 1b4bc1c
     - +26.4 (SS, func)
     - 0
     - +8.8 (FF)
     - \-
     - 0 beyond stock rules (36 of 180 windows)
     - SIGNOFF PASS, 29 checks: lock, goals (16,664 um2, at most 16,800) and record PASS
   * - S14
     - pdcch_decoder
     - ``signoff run --release`` on T11 variant ``final`` (as S11), lock beside the project
     - 1b4bc1c
     - +8.3 (SS, func)
     - 0
     - +5.0 (FF, scan shift)
     - \-
     - 0 beyond stock rules (374 of 1,870 windows)
     - SIGNOFF PASS, 30 checks: lock, goals (180,591 um2, at most 183,000) and record PASS
   * - H1
     - both
     - ``make handoff`` on S8's and S11's outputs
     - 83bdb9a
     - +8.3 (hand-off SDC, fresh OpenSTA)
     - 0
     - +2.4 (FF, scan shift; S11's +5.0 with SS references)
     - \-
     - \-
     - every view of the hand-over list; reproduction within 2.6 ps of S11; hop table, no hop tight
   * - S15
     - both
     - ``make signoff RELEASE=1`` in a clean clone beside the lock, empty build folder; stopped at the start of eco-final for one session's end, resumed there in the next
     - 1b4bc1c
     - +8.3 (top), +26.4 (engine)
     - 0
     - +5.0 (top, FF, scan shift), +8.8 (engine)
     - \-
     - 0 beyond stock rules (374 and 36 windows)
     - release 1.0: SIGNOFF PASS with the release bars at both levels (engine 29 checks, top 30), lock, goals and record PASS; layouts and netlists equal to E9/S8 and T11/S11; six layout checks PASS (again at c40115f)
   * - H2
     - both
     - ``make handoff HANDOFF_SIGNOFF_RUN=S15`` in the release clone
     - c40115f
     - +8.3 (hand-off SDC, fresh OpenSTA)
     - 0
     - +2.4 (FF, scan shift; S15's +5.0 with SS references)
     - \-
     - \-
     - 38 files; reproduction within 2.6 ps of S15; files equal to H1's but for dates and the run named
   * - S16
     - polar_engine
     - ``make polar_engine-signoff`` on a rebuild of release 1.0 from an empty build folder, the baseline of the clock gating
     - fb80757
     - +26.4
     - 0
     - +8.8
     - \-
     - 0 beyond stock rules
     - SIGNOFF PASS, 28 checks; 48.39 mW with sign-off's instance powers and activity by group
   * - E10
     - polar_engine
     - gated RTL to GDS on the new outline (139.032 x 111.904 um): tree with register-file taps and balance, ECO by query
     - 0c17f29
     - +18.5
     - 0
     - \-
     - 0 (M2 47%, M3 42%)
     - 0 after the ECO's routing
     - 49,416 cells synthesized, 7,803 um2 placed; flops 309 to 338 ps at the tree; about 3,400 hold buffers
   * - S17
     - polar_engine
     - ``make polar_engine-signoff NUM_CORES=5`` on E10
     - 0c17f29
     - +18.5
     - 0
     - +4.2 (FF)
     - \-
     - 0 beyond stock rules (36 windows)
     - SIGNOFF FAIL: 27 checks pass, ``rtl`` fails (2,732 of 5,753 next states unproven, pending); 21.94 mW, utilization 55.5%, skew 48.9 ps
   * - T12
     - pdcch_decoder
     - synthesis to global routing on E10's views, die 320.312 x 531.608 um
     - 0c17f29
     - +3.1 at the tree (15 ps margin)
     - \-
     - 751 hold buffers at the tree
     - stopped: DRT-0073 at ``dispatch_desc_cinit[0]`` of two engines
     - \-
     - taps 323.8 to 324.2 ps, engine flops 587.2 ps on placement parasitics
   * - E11
     - polar_engine
     - ECO with pin keep-outs on E10's routed base (trial, not signed off)
     - a3f698c
     - +18.5
     - 0
     - \-
     - \-
     - 0 after the ECO's routing
     - 427 keep-outs, 290 nets in them, 7,192 nets routed again; the top's pin access passes on its abstract
   * - E12
     - polar_engine
     - RTL to GDS, register arrays kept word by word, die 143.112 x 112.8 um; ECO again after S18
     - 2abd167, 6f1f640
     - +26.8 (flow)
     - 0
     - 2,881 + 128 + 91 buffers
     - 0 (M2 45%, M3 40%)
     - 0 after detailed routing and after the ECO
     - 49,119 cells synthesized, 7,332 um2; flops 305 to 333 ps at the tree; 53.3% utilization
   * - S18
     - polar_engine
     - ``make polar_engine-signoff NUM_CORES=5`` on E12's first ECO
     - 2abd167
     - +17.0
     - 0
     - +6.8 (FF)
     - \-
     - 1 short (VDD to VSS, M5)
     - SIGNOFF FAIL: ``rtl`` (pending row no longer needed), ``routing`` and ``lvs`` (one short from the ECO's grid step)
   * - S19
     - polar_engine
     - ``make polar_engine-signoff NUM_CORES=5`` on E12
     - 4e278bb
     - +15.3
     - 0
     - +6.8 (FF)
     - \-
     - 0 beyond stock rules (36 windows)
     - **SIGNOFF PASS, 28 checks**; 22.03 mW; latency 271.3 ps, skew 29.2 ps; drop 0.20%; 53.3%
   * - T13
     - pdcch_decoder
     - synthesis to global routing on E12's views, die 328.76 x 535.448 um; detailed routing stopped after iteration 6 (31 violations)
     - 4e278bb
     - +2.2 at global routing
     - 0
     - 693 + 110 buffers
     - 0 (M3 21%)
     - see the run record
     - taps 325.2 to 325.6 ps, engine flops 585.2 ps on placement parasitics; pin access passes
   * - S20
     - pdcch_decoder
     - ``--only lock,design,bench,coverage,mutants`` on the mended RTL with the new tests
     - 59b289b
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass (a first try with 14 bench runs failed ``design``); mutants 27 of 30 and 18 of 20
   * - E13
     - polar_engine
     - RTL to GDS again from an empty build folder (E12's inputs)
     - 313805d
     - +14.3 (flow, base)
     - 0
     - \-
     - 0
     - 0 after detailed routing and after the ECO
     - equal to E12 by sign-off's figures (S21)
   * - S21
     - polar_engine
     - ``make polar_engine-signoff NUM_CORES=5`` on E13
     - 59b289b
     - +15.3
     - 0
     - +6.8 (FF)
     - \-
     - 0 beyond stock rules
     - **SIGNOFF PASS, 28 checks**; the 14 recorded figures equal S19's
   * - S22
     - pdcch_decoder
     - ``--only lock,design,bench,coverage,mutants`` with the cases of ``tests/extra``
     - 327d0bd
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass; mutants 29 of 30 and 19 of 20 (S20's draw)
   * - T14
     - pdcch_decoder
     - synthesis to detailed routing on E13 with the mended RTL, ECO rounds 0 to 3; stopped before the last ECO round
     - 59b289b
     - -3.9 at global routing, -29.6 at finish, +16.9 after the ECO's setup round (flow)
     - -128 at finish
     - 835 + 82 + 61 buffers
     - 0 (M3 21%)
     - 24 after 64 iterations, at the R180 engines' ``clk`` and ``rst_n`` pins
     - 30,078 cells synthesized; taps 325.2 to 325.6 ps, engine flops 585.2 ps
   * - T15
     - pdcch_decoder
     - T14's base database through the ECO (every net routed again, M7 strap opened over the R180 engines' pins) and eco-final
     - d351fff
     - +10.7 after the ECO's setup round (flow); -23.8 at SS after eco-final (S23)
     - \-
     - 1,967 + 90 hold buffers in the last routing rounds
     - \-
     - 0 after the ECO's routing and after eco-final's
     - pin trial first (no marker at the pins); eco-final's routing round stopped once with DRT-1231 and now retries
   * - S23
     - pdcch_decoder
     - ``make pdcch_decoder-signoff NUM_CORES=14`` on T15
     - d351fff
     - -23.8 (SS, func)
     - \-
     - +8.4 (FF)
     - \-
     - 0 in 357 windows
     - **SIGNOFF FAIL** on ``slack`` alone (28 checks pass); 184.62 mW, IR 0.82%; figures not kept in ``runs/signoff.csv``
   * - T16
     - pdcch_decoder
     - T15's final database through eco-final's setup round (2 resizes, 2 pin swaps, 401 nets routed again) and the reconnect step (``_32030_/B`` to the net of ``place8946``, 2 nets routed again)
     - 52f4d1f
     - +15.5 before routing and -15.3 after it (setup round); +7.3 after the reconnect step (slow-corner session)
     - \-
     - unchanged
     - \-
     - 0 after each round (7 and 5 iterations)
     - the flow's multi-corner final report reads -14.67 on a path that sign-off passes
   * - S24
     - pdcch_decoder
     - ``make pdcch_decoder-signoff NUM_CORES=14`` on T16
     - 52f4d1f
     - +7.3 (SS, func, ``dci_ready``)
     - 0
     - +8.5 (FF)
     - \-
     - 0 in 357 windows
     - **SIGNOFF PASS**, 29 checks; 184.62 mW, IR 0.82% and 0.80%, skew 37.7 ps; figures kept in ``runs/signoff.csv``
   * - H3
     - both
     - ``make handoff HANDOFF_SIGNOFF_RUN=S24``
     - 0da68b7
     - +7.3 (hand-off SDC per corner, fresh OpenSTA)
     - 0
     - +8.5 (FF)
     - \-
     - \-
     - 44 files; reproduction with no difference from S24; flat check +7.3 and +6.4; worst hops +86.6 (setup) and +24.3 (hold)
   * - E14
     - polar_engine
     - RTL to GDS from the committed files in an empty build folder
     - daf78c5
     - +14.3 (flow, base)
     - 0
     - \-
     - 0
     - 0 after detailed routing and after the ECO
     - equal to E13 by sign-off's figures (S25)
   * - S25
     - polar_engine
     - ``make polar_engine-signoff NUM_CORES=5`` on E14, with the decode cycle comparison
     - d296327
     - +15.3
     - 0
     - +6.8 (FF)
     - \-
     - 0 beyond stock rules
     - **SIGNOFF PASS, 28 checks**; the 14 recorded figures equal S21's; mutants 26 of 30 and 18 of 20
   * - T17
     - pdcch_decoder
     - base flow from the committed files on E14's views (synthesis to finish)
     - d296327
     - -32.9 (flow, both corners in one session)
     - -150.4
     - \-
     - 0
     - 0 after 7 iterations (97 min)
     - global route -3.9 ps, no overflow; the engine pin step's first base run; ECO, eco-final and sign-off not run
   * - E15
     - polar_engine
     - RTL to GDS from the committed files in an empty build folder (``make NUM_CORES=8 pdcch_decoder-eco``, engine stages)
     - cc75eed
     - +14.3 (flow, base), +26.8 after the ECO
     - 0
     - \-
     - 0
     - 0 after detailed routing (96 min) and after the ECO (80 min)
     - equal to E14 by the flow's and sign-off's figures (S26)
   * - S26
     - polar_engine
     - ``make polar_engine-signoff NUM_CORES=5`` on E15
     - cc75eed
     - +15.3
     - 0
     - +6.8 (FF)
     - \-
     - 0 in 36 windows
     - **SIGNOFF PASS, 28 checks**; the 14 recorded figures equal S21's and S25's
   * - T18
     - pdcch_decoder
     - base flow from the committed files on E15's views, stopped in detailed routing's first iteration
     - cc75eed
     - -3.9 (global route, SS)
     - \-
     - \-
     - 0
     - stopped at 60% of iteration 0 (5,276 markers)
     - equal to T17 to global routing; detailed routing, ECO, eco-final and sign-off not run


Records: ``engine_first_synthesis.rst`` (E1 to E5), ``top_first_placement.rst`` (T1, T2), ``mutants_first.rst`` (M1),
``mutants_second.rst`` (M2), ``engine_first_route.rst`` (E6, S1), ``top_first_route.rst`` (T3, T4),
``second_pass.rst`` (E8, S4, T5), ``third_pass.rst`` (E9, S5, S6, T5 trials, T6), ``fourth_pass.rst`` (T7, S7, T8), ``fifth_pass.rst`` (S8, T9, T10), ``sixth_pass.rst`` (T11, S9, T11 final), ``seventh_pass.rst`` (S10, S11, flat timing), ``eighth_pass.rst`` (S12, drc draws), ``ninth_pass.rst`` (S13, S14, H1, S15, H2, margins, drc draws), ``tenth_pass.rst`` (S16, E10, S17, T12: clock gating), ``eleventh_pass.rst`` (pin access, register names, outline; E11, E12, S18, S19, T13), ``twelfth_pass.rst``
(register port order, LLR return matching; S20, E13, S21, S22, T14, pin trial), ``thirteenth_pass.rst``
(the engines' clock and reset pins; T15, S23, the setup round, engine drc draws), ``fourteenth_pass.rst``
(setup on the routed top; T16, S24, layout checks, H3, engine drc draws), ``fifteenth_pass.rst``
(a rebuild from the committed files, decode cycles at the ports; E14, S25, T17), ``sixteenth_pass.rst``
(the engine rebuilt again, the top to global routing; E15, S26, T18).
