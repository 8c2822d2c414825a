Runs
====

Each row is one run of a level's flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) in the func mode, from the flow's own timer:
with placement parasitics through the clock tree, the global route's estimate
at global route, and extracted parasitics after detailed route. Hold is the
worst hold slack of the run. Area is the standard-cell area. The top's trial
runs used the lane's views from its clock-tree database.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `lane-synth-b4 <lane_synthesis.rst>`_
     - cre_lane
     - synthesis
     -
     -
     -
     -
     -
     - 13,271
     - 79,089
   * - `lane-place-b4 <lane_placement.rst>`_
     - cre_lane
     - timing repair
     - -77.6
     - -110,015
     -
     -
     -
     - 15,787
     -
   * - `lane-synth-b3 <lane_synthesis.rst>`_
     - cre_lane
     - synthesis
     -
     -
     -
     -
     -
     - 12,914
     - 82,785
   * - `lane-place-b3 <lane_placement.rst>`_
     - cre_lane
     - timing repair
     - -4.7
     - -56
     -
     -
     -
     - 13,884
     -
   * - `top-place <top_placement.rst>`_
     - cre_top
     - timing repair
     - -52.4
     - -224
     -
     -
     -
     - 2,403 (top cells only)
     - 15,436
   * - `top-place-final <top_placement.rst>`_
     - cre_top
     - timing repair
     - -59.7
     - -72.5
     -
     - 3 (trial global route, M4)
     -
     - 3,641 (top cells only)
     - 19,924
   * - `lane-cts <lane_clock_tree.rst>`_
     - cre_lane
     - clock tree and repair
     - -0.6
     - -2.1
     - +8.2
     -
     -
     - 14,442
     - 87,775
   * - `lane-grt-025 <lane_global_route.rst>`_
     - cre_lane
     - global route (failed)
     -
     -
     -
     - 157
     -
     -
     -
   * - `lane-grt-020 <lane_global_route.rst>`_
     - cre_lane
     - global route, slew and hold repair
     - -412.5
     - -837,116
     - +1.9
     - 0
     -
     - 14,466
     -
   * - `top-cts-trial <top_route.rst>`_
     - cre_top
     - clock tree and repair
     - +4.4
     - 0
     - +8.8
     -
     -
     -
     -
   * - `top-grt-trial <top_route.rst>`_
     - cre_top
     - global route and repair
     - -71.3
     - -1,636
     - +7.8
     - 0
     -
     -
     -
   * - `top-route-trial <top_route.rst>`_
     - cre_top
     - detailed route, extraction, sign-off --only
     - -21.5
     - -52.6
     - -11.3 (FF)
     - 0
     - 0
     - 4,240 (top cells only)
     - 26,141
   * - `lane-cts-frozen <lane_clock_tree.rst>`_
     - cre_lane
     - clock tree and repair, frozen RTL
     - -6.8
     - -6.8
     - +6.0
     -
     -
     - 14,459
     -
   * - `lane-grt-probe-020 <lane_route_derate.rst>`_
     - cre_lane
     - global route at 0.20, no repair (probe session)
     - -870.8
     - -1,177,402
     -
     - 0 after 25 rounds
     -
     -
     -
   * - `lane-grt-probe-010 <lane_route_derate.rst>`_
     - cre_lane
     - global route at 0.10, no repair (probe session)
     - -106.9
     - -141,596
     - -0.1
     - 0
     -
     -
     -
   * - `lane-grt-frozen <lane_route_derate.rst>`_
     - cre_lane
     - global route at 0.10, slew, hold and setup repair (worst tenth)
     - -25.5
     - -4,143
     - +7.7
     - 0
     -
     - 14,498
     -
   * - `top-cts-2 <top_clock.rst>`_
     - cre_top
     - clock tree (12-sink clusters, 80 um buffering), clock stage, repair
     - +0.2
     - 0
     - +9.7
     -
     -
     -
     -
   * - `top-grt-2 <top_clock.rst>`_
     - cre_top
     - global route and repair
     - -48.7
     - -743
     - +1.6
     - 0
     -
     -
     -
   * - `lane-drt-010 <lane_detail_route.rst>`_
     - cre_lane
     - detailed route, stopped by hand in its fourth round
     -
     -
     -
     -
     - 55,682 at 60% of round 4
     -
     -
   * - `lane-final-bounded <lane_detail_route.rst>`_
     - cre_lane
     - detailed route bounded at round 1, final, GDS, views, sign-off --only
     - -109.3
     - -102,028
     - -8.1 (FF)
     - 0
     - 61,204
     - 14,498
     -
   * - `top-eco-2 <top_eco.rst>`_
     - cre_top
     - detailed route, ECO, final, GDS, views, sign-off --only
     - +20.4
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 4,370
     - 27,640
   * - `lane-place-spread <lane_pin_spread.rst>`_
     - cre_lane
     - placement with held pin-dense bins, repair (new synthesis)
     - -3.7
     - -63
     -
     -
     -
     -
     - 82,106 synthesized
   * - `lane-grt-spread <lane_pin_spread.rst>`_
     - cre_lane
     - clock tree, global route at 0.10, repair (worst tenth)
     - -39.7
     - -19,812
     - +8.0
     - 0
     -
     - 14,640
     -
   * - `lane-drt-spread <lane_pin_spread.rst>`_
     - cre_lane
     - detailed route without bound, stopped by hand in round 1
     -
     -
     -
     -
     - 63,059 after round 0
     -
     -
   * - `lane-final-spread <lane_pin_spread.rst>`_
     - cre_lane
     - detailed route bounded at round 1, final, GDS
     - -94.2
     - -129,974
     - +3.9
     - 0
     - 31,039
     -
     -
   * - `top-balance <top_clock.rst>`_
     - cre_top
     - clock stage with port-register balancing, global route (failed, GRT-0116)
     - -104.5
     - -15,993
     - -39.5
     - congestion after repair
     -
     -
     -
   * - `top-route-3 <top_eco.rst>`_
     - cre_top
     - clock stage, global route, detailed route, ECO (new lane's tree-stage views)
     - +2.3
     - 0
     - -5.5
     - 0
     - 0
     -
     - 28,579
   * - `top-eco-late <top_eco.rst>`_
     - cre_top
     - second ECO round against the new lane's routed views, final, GDS, views
     - +6.8
     - 0
     - +4.1
     - 0
     - 0
     -
     - 27,437
   * - `lane-pad-010 <lane_pad_hold.rst>`_
     - cre_lane
     - cells padded, hold cells; global route at 0.10 and repair; detailed route stopped at 80% of round 0
     - -20.3
     - -1,197
     - +5.6
     - 0
     - 46,437 at 80% of round 0
     -
     -
   * - `lane-pad <lane_pad_hold.rst>`_
     - cre_lane
     - global route at 0.30, 0.25 and 0.05; detailed route bounded at round 1, final, GDS
     - -91.3
     - -120,041
     - -0.4
     - 0
     - 28,139
     -
     -
   * - `top-signoff-5 <top_eco.rst>`_
     - cre_top
     - sign-off run of top-eco-late (stopped in lvs), drc-only run
     - +8.2
     - 0
     - -4.7
     - 0
     - 3,598 deck violations in 481 of 2,405 windows
     -
     -
   * - `top-late <top_eco.rst>`_
     - cre_top
     - second ECO round and final again with the routed lane's views, GDS, views; sign-off of slack, clocks, electrical, ir
     - +8.2 (flow +13.7)
     - 0
     - +5.1 (flow +5.2)
     - 0
     - 0
     -
     -
   * - `top-late-16 <top_eco.rst>`_
     - cre_top
     - second ECO round with a 16 ps hold margin; stopped before its route (1,323 cells changed, 20,069 nets unrouted)
     -
     -
     -
     -
     -
     -
     -
   * - `lane-pad-unbounded <lane_route_continued.rst>`_
     - cre_lane
     - flow 46b1f04; detailed route of lane-pad's global route without a bound, stopped at 70% of round 2
     -
     -
     -
     - 0
     - 50,106, 28,139, 28,246 at 70% of round 2
     -
     -
   * - `lane-pad-long <lane_route_continued.rst>`_
     - cre_lane
     - flow 46b1f04; detailed route of lane-pad's global route without a bound, eight rounds and most of a ninth; killed for memory beside the top's sign-off
     -
     -
     -
     - 0
     - 50,106, 28,139, 29,277, 18,129, 15,017, 13,247, 12,493, 11,755, 11,472 at 70% of round 8
     -
     -
   * - `lane-r6-place <lane_hot_grt.rst>`_
     - cre_lane
     - flow aaa2105: synthesis without state-machine recoding, bins of 17 pins per um2 held (75 bins), global placement; stopped
     - -123.0 (placement, unbuffered)
     - -151,477
     -
     -
     -
     -
     - 82,270 synthesized
   * - `lane-r6-grt <lane_hot_grt.rst>`_
     - cre_lane
     - flow c89ba54 with the hot-bin derate set: bins held at 19.5 (none), tree, global route with the densest 14 bins derated; overflow not cleared in 50 extra rounds, stopped (twice)
     - -1.6 (tree)
     - -2.8 (tree)
     - +8.2 (tree)
     - not cleared
     -
     - 14,225
     -
   * - `top-pad <top_pad.rst>`_
     - cre_top
     - flow 46b1f04 to global route, 7f7108d after; on lane-pad: route, two ECO rounds (lane-port hold margin, clock climb), final, GDS, views; sign-off with --only (all but function, drc, lvs; then equiv, rtl, gatesim)
     - +9.0 (flow +15.6)
     - 0
     - +1.9 (flow +1.85)
     - 0
     - 0 router markers; 3,431 deck violations in 481 windows (inside the lanes)
     - 4,262
     - 26,496
   * - `top-climb <top_climb.rst>`_
     - cre_top
     - top-pad's first ECO round, then the second round with the clock step checking drive and inserting buffers of its own (buffer at the tapped pin); final, GDS; sign-off with --only
     - +8.4 (flow +14.8)
     - 0
     - -2.7 (flow -2.7)
     - 0
     - 0 router markers
     - 4,265
     - 26,533
   * - `top-climb2 <top_climb.rst>`_
     - cre_top
     - as top-climb, far buffer halfway and shared, 20 ps hold margin on moved registers; final, GDS; sign-off with --only (all but function, drc, lvs; then equiv, rtl, gatesim): clocks closed; then a whole run with --record: SIGNOFF FAIL, 25 checks pass, drc, lvs, levels and goals open
     - +6.4 (flow +15.1)
     - 0
     - +2.0 (flow +1.96)
     - 0
     - 0 router markers; 3,427 deck violations in 481 windows (inside the lanes)
     - 4,265
     - 26,534
   * - `lane-nodense <lane_nodense.rst>`_
     - cre_lane
     - flow f18b9b4 with AO32x1, AND5x1 and OR5x1 added to FLOW_DONT_USE on make's command line (synthesis and every stage); synthesis to the bounded route's first round; not adopted
     - -34.4 (global route)
     - -10,988 (global route)
     - +8.0 (global route)
     - 0
     - 47,353 after round 0 (lane-pad 50,106)
     - 12,734 synthesized
     - 80,180 synthesized
   * - `lane-rtl-keepff2 <lane_rtl_keep.rst>`_
     - cre_lane
     - synthesis with every RTL register kept (flow feff26d); sign-off RTL comparison of the synthesized netlist passes
     -
     -
     -
     -
     -
     - 13,161 synthesized
     - 84,350 synthesized
   * - `lane-v <lane_via_grid.rst>`_
     - cre_lane
     - flow 6564e21 with M5 straps on the M3 track grid and registers kept from merging (81,874 synthesized); bounded detailed route, final, GDS; then the threshold-voltage ECO alone on its route (-96.2 ps, TNS -107,936 ps)
     - -109.3
     - -163,649
     - +3.0
     - 0
     - 44,285 after round 0, 21,641 after round 1
     -
     -
   * - `lane-k <lane_k.rst>`_
     - cre_lane
     - flow 49a2707 (every RTL register kept, M5 straps on the M3 track grid, ECO off); bounded detailed route, final, GDS, whole sign-off run
     - -106.4
     - -141,674
     - -0.5
     - 0
     - 56,508 after round 0, 33,618 after round 1
     - 14,870
     - 84,350 synthesized
   * - `lane-ks <lane_swap_eco.rst>`_
     - cre_lane
     - lane-k's route with the threshold-voltage-swap ECO of flow f4265f7 (3,960 cells swapped by swapMaster, no wire changed), final, GDS, whole sign-off run (SIGNOFF OPEN, 20 passed)
     - -99.8
     - -100,423
     - -0.5
     - 0
     - 33,618 after round 1 (unchanged)
     - 14,870
     - 84,350 synthesized
   * - `top-ks <top_ks.rst>`_
     - cre_top
     - flow f4265f7 (top part as in f18b9b4) against lane-k's tree views and lane-ks's routed views: both ECO rounds, final, GDS, views, whole sign-off run (SIGNOFF FAIL, 23 passed: crossings on a stale entry, electrical at FF)
     - +21.5
     - 0
     - +0.6
     - 0
     - 0 router markers; 3,283 deck violations at sign-off
     - 4,351
     - 27,266 placed
   * - `top-ramp <top_view_ramp.rst>`_
     - cre_top
     - trial: flow 61d0b6d with a max_transition of 80 ps on the lane view's data inputs, against lane-k's tree-stage views; global route (lane inputs over 80 ps: 24 of 3,208, against 1,207 on top-ks)
     - -85.7
     - -2,657
     - -4.9
     - 0
     -
     -
     -
   * - `clean-2 <clean_signoff.rst>`_
     - cre_lane
     - make signoff from a clean checkout of 4bb1616 (two-bit setup_pointer; lane flow as lane-ks): synthesis to GDS in 2 h 16 min, threshold-voltage-swap ECO (3,617 cells), whole sign-off run (20 passed; rtl failed on its stale pending row alone, and passes alone without it)
     - -82.4
     - -72,880
     - +5.5
     - 0
     - 47,075 after round 0, 22,677 after round 1; 1,205 deck violations at sign-off
     - 11,089
     - 85,052 synthesized, 89,420 placed
   * - `clean-2 <clean_signoff.rst>`_
     - cre_top
     - make signoff from a clean checkout of 4bb1616 (resumed in the next session): against clean-2's tree-stage and routed lane views; both ECO rounds (722 router markers after the first, 0 after the second), final, GDS, views, whole sign-off run (SIGNOFF FAIL, 24 passed: record on cell area, then recorded; setup +42.4 ps there); own checks 5 of 10
     - +9.1
     - 0
     - +1.2
     - 0
     - 0 router markers; 3,368 deck violations at sign-off, all inside the lanes
     - 4,615
     - 31,499 placed
   * - `top-fv <top_hold_cells.rst>`_
     - cre_top
     - trial: flow 8ed7a9c against clean-2's routed lane views from synthesis on; global route (9,430 BUFx2 hold buffers up to there, densest 10 um bin 88%)
     - -87.4
     - -1,271
     - -0.8
     - 0
     -
     -
     -
   * - `top-hb <top_hold_cells.rst>`_
     - cre_top
     - trial: as top-fv with the platform's hold cells in the top's hold repair (flow of cbca386); global route (3,841 hold cells, densest bin 77%), detailed route at eight threads (0 router markers after its fourth iteration), first ECO round (0 markers, setup -60.4 ps on its own extraction); second round stopped
     - -66.7
     - -1,241
     - +1.9
     - 0
     - 0 router markers
     -
     -
   * - `top-cb3 <top_clock_balance.rst>`_
     - cre_top
     - trial: against clean-2's routed lane views from synthesis on; lanes and stage flops held off the tree builder, trunk, lane tree, spine aligned from the leaves up and landed on a delay line by its mean; global route (flat skew 61.0 ps at SS on the global route's estimate)
     - -26.6
     - -93
     - -21.6
     -
     -
     -
     -
   * - `top-cb4 <top_clock_balance.rst>`_
     - cre_top
     - trial: flow as committed (spine landed by the middle of its arrivals); global route (2,373 hold cells up to there, flat skew 65.2 ps at SS on the global route's estimate, no slew miss)
     - -29.9
     - -209
     - -20.1
     - 0
     -
     - 4,223
     - 25,501
   * - `eco-abort-1 <eco_abort_trial.rst>`_
     - cre_lane
     - trial: abort ECO (eco/abort.patch of 382c437) on clean-2's routed lane, flow of this branch; patch, placement, clock and scan, global route, final, GDS, views; detailed route left out (the router passed 10 GB); 261 cells added, 0 moved
     - -72.4
     - -20,723
     - -40.7
     - 0
     - not routed in detail
     - 11,117 (28 more than clean-2)
     - 92,224 placed
   * - `eco-top-1 <eco_top_trial.rst>`_
     - cre_top
     - trial: clean-2's final top read with eco-abort-1's lane abstract; final, GDS with the ECO lane, views; frozen 26 of 26 items, 0 nets rerouted
     - +25.5
     - 0
     - +1.2
     - not routed again
     - not run
     - 4,615 (as clean-2)
     - 31,499 placed
   * - `eco-abort-small <eco_abort_small.rst>`_
     - cre_lane
     - trial: the smaller abort patch on the global route of trial C's lane (current RTL), patch stage and global route of the changed nets; final stopped at extraction (no detailed wires); 187 cells added, 0 moved (267 for the previous patch there)
     -
     -
     -
     - 0
     - not routed in detail
     -
     - 86,224 placed
   * - `eco-abort-two <eco_abort_two.rst>`_
     - cre_lane
     - trial: the two-compare abort patch on the global route of trial C's lane, patch stage and global route of the changed nets; final stopped at extraction (no detailed wires); 141 cells added, 0 moved, 3 flops (187 and 5 for the previous patch there)
     -
     -
     -
     -
     - not routed in detail
     -
     - 86,178 placed
   * - `eco-abort-settled <eco_abort_settled.rst>`_
     - cre_lane
     - trial: the abort patch that acts on every record and keeps each half's slice parameters, on the global route of the base lane of the flow of e12fc27; synthesis and the patch stage, which took the copied cones (the rectified patch failed its proof) and stopped before placing them; 1,467 cells added, 32 flops
     -
     -
     -
     -
     - not routed
     -
     -
   * - `lane-w <lane_window.rst>`_
     - cre_lane
     - trial: the restructured window (ba42e74), outline sized again at 56% (153.846 x 153.900 um core), flow of 76acd2f; global route, then the detailed route bounded at its third round (30,444, 5,581 and 4,166 markers after rounds 0 to 2)
     - -11.8
     - -119
     - +8.0
     - 0
     - 4,166 router markers
     - 14,674
     - 79,981 synthesized
   * - `lane-wc <lane_window.rst>`_
     - cre_lane
     - trial: as lane-w with the entry gates' tree buffers taken out (1,265), on the frozen outline; global route
     - -10.8
     - -189
     - +8.0
     - 0
     -
     - 14,405
     -
   * - `lane-port <lane_port_skew.rst>`_
     - cre_lane
     - trial: port register step on a copy of trial B's tree database, then the tree stage's legalization and repair (port registers 491.7 to 511.1 ps at SS after the step, 492.7 to 513.4 ps after repair, against 70.7 and 70.9 ps; 2,992 hold cells against 2,971)
     - -1.45
     - -4.94
     - +8.62
     -
     -
     - 14,647
     -
   * - `lane-wp <lane_wp.rst>`_
     - cre_lane
     - make signoff-lane at 35a8cc3: the restructured window with the port register step (29.2 ps window at SS), detailed route without a bound (49 rounds, 1 h 49 min), ECO of threshold swaps alone; sign-off FAIL on routing (1 marker at the stacked macros' edge), slack, electrical and record, drc and lvs clean
     - -50.1
     - -15,836
     - +2.7
     - 0
     - 1 router marker, deck clean
     - 10,669 (sign-off cell area)
     - 79,835 synthesized
   * - `lane-sg <lane_sg.rst>`_
     - cre_lane
     - make cre_lane-route at dbfab51 from synthesis: the macro gap and the shift constraints; port registers 37.2 ps at SS after the tree stage; detailed route at 32,430, 5,805, 4,425, 160, 27, 25 and 25 markers after rounds 0 to 6, then ended by the kernel for memory (30.8 GB, a CI run beside it)
     - -8.1 (global route)
     - -56.7
     - +8.1
     - 0
     - 25 router markers after round 6, not finished
     - 10,661 (54.9% of the rows)
     -
   * - `top-sg <lane_sg.rst>`_
     - cre_top
     - trial: make to global route, started at 9e49127, against lane-sg's tree-stage views, for shift timing at the top with the new constraints (every register clocked, every scan link timed; shift hold -16.3 ps at FF on the estimate)
     - -28.6 (global route)
     - -45.4
     - -16.3
     - 0
     -
     -
     -
   * - `eco-sg <lane_sg.rst>`_
     - cre_lane (ECO)
     - trial: the abort ECO stage at 0f17997 on a copy of lane-sg's global route: copied cones, 1,467 cells added, 0 moved; no route
     -
     -
     -
     -
     -
     -
     - 1,467 added
   * - `lane-wpe <lane_wp.rst>`_
     - cre_lane
     - trial: lane-wp's route with the ECO in repair mode (7c86c6a): 453 cells changed, setup +5.0 ps before the route of the changed nets; 17,475 nets without wires at a 1 um radius, router rounds 0 to 2 at 28,564, 6,274 and 33,066 markers, stopped
     - +5.0 (before route)
     -
     -
     -
     - 33,066 router markers after round 2
     -
     -
   * - `lane-sg2 <lane_sg2.rst>`_
     - cre_lane
     - make cre_lane-eco at 92ffa15 with the machine to itself, then the ECO with threshold swaps alone at 104fca2, make cre_lane-final and make signoff-lane: clean route in 2 h 8 min (round 7 took the last 25 markers to 0); the repair-mode ECO (+5.2 ps, 529 cells) stopped in its route's first round on DRT-1231 after 15,072 markers at 90%; swaps alone 2,920 cells; shift passes at every corner
     - -67.6 (sign-off)
     - -29,680
     - +3.2
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 10,661 (54.9% of the rows, routed)
     -
   * - `lane-ss <lane_ss.rst>`_
     - cre_lane
     - make cre_lane-final at 7f94fb7 (50% slew margin in design repair at placement and global route, setup repair at global route toward 30 ps), from detailed placement on, then make signoff-lane: clean route in 2 h 1 min (round 8 took the last 21 markers to 0); +1.1 ps at global route, -54.7 ps on the extraction, swaps alone 1,521 cells; slew, hold and shift pass at every corner
     - -40.4 (sign-off)
     - -6,167
     - +5.6
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,008 (56.7% of the rows, routed)
     - 85,560 core cells
   * - `lane-us <lane_ss.rst>`_
     - cre_lane
     - trial: lane-ss's tree stage with the window's three bank gates clocked 51.0 ps later by two BUFx4 each, in a scratch copy of the tree script; 2,961 hold buffers at the tree stage (lane-ss: 70); global route stopped before its end
     - -1.6 (tree stage)
     -
     - -21.1
     -
     -
     - 14,408
     -
   * - `top-ss <top_ss.rst>`_
     - cre_top
     - make cre_top-final at 7f47aad against lane-ss: detailed route with 0 markers in 53 min; the first ECO round's route stopped on DRT-1231, rerouted 5,700 nets and left 324 markers on the spine; the second round changed nothing
     - -21.2 (final stage)
     - -33
     - -13.1
     - 0
     - 324 router markers (first ECO round)
     - 195,372 (with the lanes)
     -
   * - `top-ss-fix <top_ss.rst>`_
     - cre_top
     - make cre_top-final at 499951b: the fix ECO round on top-ss routes the first round's 141 marker nets and the open net again, 0 markers in 2,066 s
     - -20.5 (final stage)
     - -30
     - +5.9
     - 0
     - 0 router markers
     - 195,372 (with the lanes)
     -
