Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with the SDC's 5% derates and 30 ps of setup uncertainty, ideal clocks and
placement parasitics unless a row says otherwise. Area is standard-cell area
without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - synthesis, 26-bit datapath
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,570
     - ``r01_synthesis.rst``
   * - 02
     - synthesis, 36-bit datapath
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,650
     - ``r01_synthesis.rst``
   * - 03
     - detailed placement, scan stitched
     - -282 register to register; -3,448 all endpoints
     - -2,182,923 all endpoints
     - not run
     - not run
     - not run
     - 43,164
     - ``r02_trial_placement.rst``
   * - 04
     - detailed placement on the latest RTL, quick global route
     - -309
     - -2,295,692
     - not run
     - 1,230,740 (M3 at 109%)
     - not run
     - 40,340
     - ``r02_trial_placement.rst``
   * - 05
     - trial outline 360 x 520 um, detailed placement, quick global route
     - -378
     - -2,788,018
     - not run
     - 723,477 (M3 at 75.6%)
     - not run
     - 42,977
     - ``r03_routing_trial.rst``
   * - 05
     - clock tree on run 05's placement, propagated clocks, before repair
     - -633
     - -4,088,080
     - -243
     - not run
     - not run
     - not read
     - ``r03_routing_trial.rst``
   * - 06
     - RTL of ed97f14, trial outline, detailed placement
     - -137
     - -59,365
     - not run
     - not run
     - not run
     - 42,892
     - ``r03_routing_trial.rst``
   * - 06
     - clock tree without delay buffers, before repair
     - -204
     - -208,147
     - -309
     - not run
     - not run
     - not read
     - ``r03_routing_trial.rst``
   * - 06
     - clock tree, repair_design and hold repair (no setup repair)
     - -253
     - -211,993
     - -230
     - not run
     - not run
     - 45,283
     - ``r03_routing_trial.rst``
   * - 07
     - RTL of ed97f14, placement density 0.32, quick global route before repair
     - -220
     - -44,370
     - not run
     - 619,046 (M3 at 87.4%)
     - not run
     - 45,379
     - ``r03_routing_trial.rst``
   * - 08
     - outline 520 x 360 um, timing-driven placement at 0.40 (reverted on divergence), detailed placement
     - -158
     - -107,787
     - not run
     - quick global route stopped (GRT-0228)
     - not run
     - 41,133
     - ``r04_rotated_outline.rst``
   * - 09
     - outline 520 x 360 um, routability-driven placement at 0.40, macro gates ICGx5, detailed placement, quick global route
     - -140
     - -112,393
     - not run
     - 21,853 (M3 at 55.2%)
     - not run
     - 41,144
     - ``r04_rotated_outline.rst``
   * - 09
     - clock tree, repair_design and hold repair (no setup repair)
     - -272
     - -286,461
     - -134
     - not run
     - not run
     - 43,774
     - ``r04_rotated_outline.rst``
   * - 10
     - outline 600 x 420 um, routability-driven placement without revert, detailed placement, quick global route
     - -587
     - -222,110
     - not run
     - 25,078 (M3 at 42.1%)
     - not run
     - 42,394
     - ``r04_rotated_outline.rst``
   * - 11
     - outline 520 x 360 um, timing-driven placement without revert
     - global placement stopped (GPL-0307)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r04_rotated_outline.rst``
   * - 12
     - run 09's global placement, chains by clock branch, detailed placement, quick global route
     - -111
     - -23,740
     - not run
     - 556 (M3 at 30.6%)
     - not run
     - 38,586
     - ``r05_scan_order.rst``
   * - 12
     - clock tree, repair_design and hold repair (no setup repair)
     - -263
     - -130,307
     - +5.8
     - not run
     - not run
     - 40,329
     - ``r05_scan_order.rst``
   * - 12
     - global route, five rounds, overflow kept (global-route parasitics)
     - -561
     - -344,124
     - -77
     - 461
     - not run
     - 40,329
     - ``r05_scan_order.rst``
   * - 13
     - RTL of 7a9c3e2, detailed placement and setup repair
     - -174
     - -4,127
     - not run
     - not run
     - not run
     - 39,675
     - ``r05_scan_order.rst``
   * - 13
     - clock tree, repair_design and hold repair
     - -855
     - -415,050
     - +2.3
     - not run
     - not run
     - 41,565
     - ``r05_scan_order.rst``
   * - 14 lane
     - hardened lane 130 x 135 um, placed, setup repair
     - +9
     - 0
     - not run
     - not run
     - not run
     - 8,337
     - ``r06_hardened_lane.rst``
   * - 14 lane
     - clock tree, setup then hold repair
     - +0.2
     - 0
     - +7.7
     - not run
     - not run
     - 8,632
     - ``r06_hardened_lane.rst``
   * - 14 lane
     - global route and repair (global-route parasitics)
     - -14
     - -178
     - +8.3
     - 0
     - not run
     - not read
     - ``r06_hardened_lane.rst``
   * - 14 lane
     - detailed route, three rounds (stopped)
     - not read
     - not read
     - not read
     - 0
     - 6,468
     - not read
     - ``r06_hardened_lane.rst``
   * - 14 top
     - trial top on the lane's tree views, placed, setup repair
     - -18
     - -33
     - not run
     - not run
     - not run
     - not read
     - ``r06_hardened_lane.rst``
   * - 14 top
     - clock tree, lanes and macro gates fed early, setup then hold repair
     - -141
     - -4,562
     - +2.4
     - not run
     - not run
     - not read
     - ``r06_hardened_lane.rst``
   * - 14 top
     - global route, 40 rounds
     - not read
     - not read
     - not read
     - 30
     - not run
     - not read
     - ``r06_hardened_lane.rst``
   * - 14 lane
     - two-round detailed route, fill, GDS; sign-off run (extracted)
     - -3.8
     - -3.8
     - +5.2
     - 0
     - 7,330 router, 355 deck markers
     - 8,601
     - ``r06_hardened_lane.rst``
   * - 16 lane
     - lane placed at density 0.66 with a site of padding, setup repair
     - +5.9
     - 0
     - not run
     - not run
     - not run
     - 8,307
     - ``r07_first_full_pass.rst``
   * - 16 lane
     - clock tree with leaf balancing, setup then hold repair
     - -58
     - -1,980
     - +6.1
     - not run
     - not run
     - 8,673
     - ``r07_first_full_pass.rst``
   * - 16 lane
     - global route and repair (global-route parasitics)
     - -65
     - -2,702
     - +8.9
     - 0
     - not run
     - not read
     - ``r07_first_full_pass.rst``
   * - 16 lane
     - two-round detailed route, fill, GDS; sign-off run (extracted)
     - -67.2
     - -882
     - +4.0
     - 0
     - 10,231 router (9,346 in sign-off), 571 deck markers
     - 8,621
     - ``r07_first_full_pass.rst``
   * - 16 top
     - top on the lane's tree views, spread stream pins, placed, setup repair
     - +2.7
     - 0
     - not run
     - not run
     - not run
     - not read
     - ``r07_first_full_pass.rst``
   * - 16 top
     - clock tree with leaf balancing (withdrawn), setup then hold repair
     - -436
     - -34,874
     - +6.5
     - not run
     - not run
     - not read
     - ``r07_first_full_pass.rst``
   * - 16 top
     - clock tree, lanes and macro gates fed early, setup then hold repair
     - -379
     - -44,921
     - +7.7
     - not run
     - not run
     - not read
     - ``r07_first_full_pass.rst``
   * - 16 top
     - global route, 40 rounds
     - not read
     - not read
     - not read
     - 6, stopped (GRT-0116)
     - not run
     - not read
     - ``r07_first_full_pass.rst``
   * - 16 top
     - trial global route, five rounds, no timing repair (placement parasitics)
     - -385
     - -49,376
     - -18.6
     - 552
     - not run
     - not read
     - ``r07_first_full_pass.rst``
   * - 16 top
     - two-round detailed route on the trial global route, fill, GDS with the lanes; sign-off run (extracted)
     - -570.7
     - -69,560
     - -44.7
     - 552 (trial)
     - 3,644 router (3,440 in sign-off), 622 deck markers
     - 6,122
     - ``r07_first_full_pass.rst``
   * - 17 lane
     - placement, slab of 226.8 x 54 um, new synthesis (51,420 cells)
     - -31.4
     - not read
     - not run
     - 145 (quick route)
     - not run
     - 6,920
     - ``r09_fixed_outline.rst``
   * - 17 lane
     - global route after the tree, 0.15 on the horizontal layers, repaired
     - -48.1
     - -1,024
     - +10.0
     - 0 (about 120 at 0.25, stopped after 55 minutes)
     - not run
     - 7,290 after the tree
     - ``r09_fixed_outline.rst``
   * - 17 top
     - placement on the fixed outline, lanes' results on their east edges
     - -344.7
     - -92,257
     - not run
     - 416,091 (quick route)
     - not run
     - 6,148
     - ``r09_fixed_outline.rst``
   * - 17 top, probe
     - placement with every lane pin on the west edge, timing-driven only
     - -350.2
     - not read
     - not run
     - 61,061 (quick route)
     - not run
     - not read
     - ``r09_fixed_outline.rst``
   * - 17 lane
     - detailed route, stopped after three rounds
     - not read
     - not read
     - not read
     - 0
     - 44,169, 21,232, 19,564 router violations, 17,410 in the register file's middle
     - not read
     - ``r09_fixed_outline.rst``
   * - 17 lane, probe
     - tree, west-edge pins, register file padded a site; congestion route at 0.25
     - -2.3
     - not read
     - +8.9
     - 37 (ten rounds, congestion allowed; run 17: 117)
     - not run
     - 7,222
     - ``r09_fixed_outline.rst``
   * - 18 top
     - placement, second attempt as committed (every lane pin on the west edge)
     - -232.6
     - not read
     - not run
     - 101,330 (quick route)
     - not run
     - not read
     - ``r09_fixed_outline.rst``
   * - 19 lane
     - committed lane flow (west-edge pins, register file padded a site): tree, global route at 0.15 on M2, M4 and M6, detailed route
     - -16.8 after global route
     - -114
     - +9.9
     - 0
     - 41,012, 18,693, 17,553, 9,138 and 6,336 router violations after five rounds, in the register file at the lane's west end
     - 7,222 after the tree
     - ``r09_fixed_outline.rst``
   * - 20 top
     - placement, third attempt (stack centred, wrappers fenced in the strips)
     - -276.7
     - -35,222
     - not run
     - 74,412 (quick route)
     - not run
     - not read
     - ``r09_fixed_outline.rst``
   * - 21a, 21b top
     - placement on dies 335.346 and 375.346 um wide
     - -125.1, -264.5
     - not read
     - not run
     - 25,533 and 29,354 (quick route)
     - not run
     - not read
     - ``r09_fixed_outline.rst``
   * - 22 top
     - placement, fourth attempt (wrappers in 9 um pin channels); tree from early roots
     - -141.6 placed; -379.3 after the tree's setup repair
     - not read
     - -252.4 before hold repair, which ran out of buffers
     - 1,453 (quick route), 294 (40 rounds)
     - not run
     - 5,454 placed (top's own cells)
     - ``r09_fixed_outline.rst``
   * - 22 top, probe
     - tree with the hold buffer limit at 30%, then the flow's global route
     - -347.7 after the tree
     - -56,390
     - +5.0 (7,457 hold buffers)
     - not read; global route stopped after an hour
     - not run
     - not read
     - ``r09_fixed_outline.rst``
   * - 23 lane, probe
     - register file padded three sites: tree, congestion route at 0.25
     - -21.0
     - not read
     - +8.8
     - not read; stopped after 55 minutes without converging
     - not run
     - 7,226 after the tree
     - ``r09_fixed_outline.rst``
   * - 24 lane, probes
     - register file multiplexer cells padded (a: two sites, density 0.70; b: three sites, 0.72), placement and quick route
     - +1.7 (a), -217.4 (b) placed
     - 0 (a), -3,427 (b)
     - not read
     - 0 (a), 20,152 (b) at ten rounds; demand rose in both
     - not run
     - 6,842 (a), 6,868 (b) placed
     - ``r11_register_file.rst``
   * - 25 lane
     - register file flops in 22 bit columns (a: 4.05 um apart, b: 3.24 um), tree (a), global route, one detailed round (a)
     - +3.3 placed, -7.4 after the tree, -22.6 after global route (a)
     - -88 after global route (a)
     - +10.0 (a)
     - 0
     - 32,111 after the first round (a), stopped
     - 6,875 placed (a)
     - ``r11_register_file.rst``
   * - 26 lane
     - bit columns and the operand read gathered by address pairs: tree, global route, detailed route, fill, GDS, sign-off
     - +1.9 placed, +0.4 after the tree, -44.6 after global route
     - -1,766 after global route
     - +9.6
     - 0
     - 24,772 after the first round, 0 after the twelfth (3 h 25 min)
     - 7,305 after the tree
     - ``r11_register_file.rst``
   * - 28 top, probes
     - placement, fifth attempt: the history macro on the core's bottom edge (a, the flow's), its wrapper out of the channel fence (b), F7's fence above it (c)
     - -144.8 (a), -142.7 (b), -142.3 (c) placed
     - not read
     - not run
     - 956, 699, 545 (quick route); 3, 4, 5 (40 rounds)
     - not run
     - 5,487 (a) placed (top's own cells)
     - ``r09_fixed_outline.rst``
   * - 27 top, probes
     - tree on run 22's placement up to hold repair: macro gates trimmed, then the register tree delayed to the lanes
     - not read
     - not read
     - -280.9, -270.5 before hold repair
     - not run
     - not run
     - not read
     - ``r12_top_tree.rst``
   * - 29 top, probes
     - fifth attempt's placement on run 26's lane views; tree up to hold repair with the top's clock gates on their own root
     - -136.4 placed
     - not read
     - -365.6 before hold repair
     - not run
     - not run
     - not read
     - ``r12_top_tree.rst``
   * - 30 lane, ECO
     - run 26's routed database: design, setup (20 ps margin) and hold repair on sign-off's SPEF, 886 nets routed again
     - +16.1 estimated; sign-off -21.2 (output setup, 17 outputs), -0.2 (setup)
     - -69.6 estimated
     - +10.0 estimated; passes in sign-off
     - not run
     - sign-off routing about 25,000 markers (the router rewrote untouched nets)
     - not read
     - ``r13_lane_eco.rst``
   * - 31 top, probes
     - run 29's placement; tree aligned to the lanes' mean (31a with the gated registers counted as free, 31b fixed)
     - -154.0 (31a), -132.2 (31b) after the tree
     - -12,606.9 (31b)
     - -252.6, -108.6 before hold repair; +12.4 after (31b)
     - not run
     - not run
     - not read
     - ``r12_top_tree.rst``
   * - 32 top
     - RTL of design review row 31, placed on run 26's routed lane views; tree aligned
     - -129.3 placed; -126.2 after the tree
     - -9,364.8 after setup repair
     - -122.2 before hold repair, +7.5 after
     - not run
     - not run
     - not read
     - ``r12_top_tree.rst``
   * - 33 top
     - run 32's placement; a buffer at each macro's clock pin, macro clocks skewed on the slacks before repair
     - -113.8 after the tree
     - -6,219.2
     - -122.2 before hold repair, +7.05 after
     - not run
     - not run
     - not read
     - ``r12_top_tree.rst``
   * - 35 top
     - run 33's placement; macros skewed again after setup repair, read port output gate +35 ps
     - -58.5 after the tree
     - -233.2 before hold repair
     - -121.5 before hold repair, +7.05 after
     - 95 after the flow's 40 rounds (M6 39, M4 18, M5 17, M7 11, M3 6, M2 4); the stage stops
     - not run
     - not read
     - ``r12_top_tree.rst``
   * - 36 lane, ECO
     - run 26's routed database: threshold-voltage swaps only (547), with a hold guard, no routing
     - -26.6 estimated on sign-off's SPEF of run 26
     - -69.6 estimated
     - see the record
     - n/a
     - 1,450 nets without wires (run 26: 289)
     - not read
     - ``r13_lane_eco.rst``
   * - 37 lane, ECO
     - run 26's routed database: 546 threshold-voltage swaps found in one session and applied in another; every wire kept
     - sign-off -29.4 (18 endpoints, load_ctx into a register file gate's enable); output setup -11.2 (2 outputs)
     - sign-off -183.1 (setup), -12.2 (output setup)
     - sign-off -0.5 at FF on one scan input
     - n/a
     - sign-off routing and DRC pass
     - 7,339 after fill
     - ``r13_lane_eco.rst``
   * - 38 lane, ECO
     - run 37's ECO database: the routed ECO as a second pass (6 slew buffers, 90 cells resized, 58 hold buffers, 186 nets routed again)
     - sign-off +3.6
     - sign-off 0
     - sign-off +8.7
     - n/a
     - sign-off routing and DRC pass
     - 7,308 after fill
     - ``r13_lane_eco.rst``
   * - 39 top
     - global route on run 35's tree with M4 and M5 at 0.15, M6 and M7 at 0.10
     - -139.7 after the stage's repairs
     - -2,953
     - +1.9
     - 0 after 32 rounds
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 40 top
     - floorplan with H facing west into its own channel, to the tree
     - -120.7 before hold repair
     - not read
     - -137.5 before repair; the stage stopped at the buffer limit
     - not reached
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 41 top
     - run 39 with the constraints read on the route's parasitics
     - -27.9 after setup repair, -152.6 after hold repair
     - -1,605
     - -13.7 (3 endpoints)
     - 0 after 32 rounds
     - detailed route stopped at pin access (DRT-0073, L0's cg_test)
     - not read
     - ``r14_top_route.rst``
   * - 42, 43 top
     - run 41 with the trim before the repairs (43: 10% of nets by resistance)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 44 top
     - run 41 with the trim after the repairs
     - -124.7
     - -6,024
     - -25.3
     - 0
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 45 top
     - the lanes on the 0.192 um grid (design review row 32), floorplan to global route, with the trim after the repairs
     - -57.3 after the tree; -27.1 after setup repair on the route
     - not read
     - +3.0 after the tree (5,859 hold buffers)
     - 0 in the first route; the incremental route after hold repair stopped with an overflow
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 46 top
     - run 41's global route with L0 and L2 moved 96 nm onto the M6 grid (trial script); detailed route, the threshold-voltage ECO (872 swaps), fill, GDS with run 38's lane
     - sign-off -181.2 (255 endpoints)
     - sign-off -13,570
     - sign-off -14.9 at FF (6 scan inputs)
     - 0 (run 41's)
     - 0 router violations after eight rounds; sign-off routing, DRC and LVS pass
     - 5,971 (sign-off)
     - ``r14_top_route.rst``
   * - 47 top
     - run 45's tree with the incremental routes allowed to keep an overflow (a probe)
     - not read
     - not read
     - not read
     - the incremental route after hold repair kept congestion (GRT-0115); no report of its places
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 48 top, ECO
     - the routed ECO on run 46's ECO database, the changed nets' wires destroyed after the incremental route
     - not reached
     - not reached
     - not reached
     - the session died in the incremental route (segmentation fault, as on run 46's own attempt)
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 49 lane, ECO
     - a third routed ECO pass on run 38: the register file's resistive read selects split (11 buffers on 6 nets), setup repair without gate cloning, 4 hold buffers, 30 nets routed again; fill, GDS, views with the early view a corner
     - sign-off +13.4
     - 0
     - sign-off +8.8
     - 0 (run 26's)
     - 0 router violations after seven rounds; sign-off routing, DRC and LVS pass
     - 7,310 (sign-off)
     - ``r13_lane_eco.rst``; sign-off with ``--record``: SIGNOFF PASS, 26 checks
   * - 50 top
     - run 45's tree, global-route stage with a 30% slew margin in design repair, incremental routes that keep their overflow after five rounds and a full route of every net at the end
     - -244.3 on the final route
     - -31,385
     - -50.6 after the final route (775 hold endpoints repaired before it)
     - 0 in the final full route (32.7% usage), where run 45's incremental route stopped
     - not run
     - not read
     - ``r14_top_route.rst``
   * - 51 top
     - the RTL of design review rows 33 to 36 from synthesis: floorplan, placement, tree (hold buffer limit raised to 20% of the instances after RSZ-0060 at 12%), global route with the repairs
     - +0.4 after placement; -117.8 after the tree; -213.0 after setup repair on the route
     - -4,806 after setup repair on the route
     - +1.8 after the tree (7,719 hold buffers); -167.1 on the route before hold repair (1,812 endpoints)
     - 0 in the first route (36.0% usage)
     - not run
     - 36,394 cells at synthesis
     - ``r15_top_rtl.rst``; stopped in hold repair on the route after about 95 minutes
   * - 52 top
     - run 51's tree, global route without setup and hold repair (``ROUTE_REPAIR=0``), the full route, detailed route, the threshold-voltage ECO (2,498 swaps), fill, GDS with run 49's lane
     - sign-off -328.7 (724 endpoints)
     - sign-off -37,750
     - sign-off -94.1 at FF (679 endpoints)
     - 0 in the final full route (35.8% usage)
     - 0 router violations after the last of 12 rounds (41 min 47 s at 12 threads); sign-off routing, DRC and LVS pass
     - 6,632 (sign-off)
     - ``r15_top_rtl.rst``; sign-off with ``--record``: SIGNOFF OPEN, 26 checks passing, open on slack, clocks and electrical
   * - 53 top
     - run 52's threshold-voltage database through the routed ECO: repairs without jemalloc (slew split, design, setup, hold), then a whole detailed route of the repaired placement from its guides; run 52's RTL
     - -232.1 after setup repair; -1,660.5 after the route (flow extraction)
     - -229,275 after the route
     - +10.0 after hold repair (5,060 buffers); -14.5 after the route
     - n/a (incremental route of 9,796 nets)
     - 20 router violations after 12 rounds (1 h 32 min at five threads, 18.8 GB)
     - not read
     - ``r16_top_closure.rst``; hold repair allowed to break setup padded the packing cone, so the top's ECO no longer allows it
   * - 54 top
     - the RTL of design review rows 37 to 41 from synthesis to the tree
     - +0.38 after placement repair; +0.13 after the tree's setup repair; -341.8 after hold repair
     - -22,811 after hold repair
     - +4.9 after the tree (6,468 hold buffers)
     - not run
     - not run
     - 39,787 cells at synthesis
     - ``r16_top_closure.rst``; the capture and write clock gates differed by 78 ps at SS and 234 ps at FF, which led to design review row 42
   * - 55 top
     - row 42 added, synthesis to the first global route
     - -0.11 after placement repair; +0.31 after the tree's setup repair; -132.2 after hold repair (24 endpoints)
     - -659 after hold repair
     - -0.2 after the tree (8,038 hold buffers)
     - first route not ended after 92 minutes (40 extra iterations, then 34 of a second round)
     - not run
     - 39,789 cells at synthesis
     - ``r16_top_closure.rst``; stopped; the per-lane load multiplexers' buses were removed (row 40)
   * - 56 top
     - one shared load multiplexer again (RTL of commit 5f64051): synthesis, the tree with ``macro_skew_late`` 26 ps, the global route with setup repair only, three rounds of detailed route, the routed ECO's repair session
     - -205.6 after the tree; -499.3 after setup repair on the route; -462.5 on the first route's extraction; -229.9 after the ECO's setup repair (296 endpoints)
     - -61,806 before the ECO
     - +1.6 after the tree (9,798 hold buffers); -193.0 on the first route; -82.2 after the ECO's 5,020 hold buffers that keep setup
     - 0 in the first and in the final global route (35.52% usage)
     - 7,986 after the first route's three rounds; stopped in the ECO's incremental global route after about an hour
     - 36,801 cells at synthesis
     - ``r16_top_closure.rst``; the first tree stage (``macro_skew_late`` 80 ps) stopped at RSZ-0060 after 10,388 hold buffers
   * - 56e top
     - run 56's first route through the routed ECO again, with hold cells in its hold repair and a whole global route of the repaired placement in the route session (``eco_full_global_route``)
     - -229.9 after the ECO's setup repair (296 endpoints)
     - not read
     - -82.2 after 2,101 hold buffers that keep setup
     - 248 after two rounds of 40 extra iterations (GRT-0116), all beside the lanes' pin edge
     - not run
     - not read
     - ``r17_top_gates_hold_cells.rst``; the ECO's buffers beside the lanes' outputs crowd that edge
   * - 57 top
     - run 56's placement through placement repair and the tree, the top's clock gates of 64 registers or more sized to ICGx5; with hold cells freed for hold repair (57) and without (57a)
     - -195.1 before hold repair (the factor store gate's enable); -313.2 (57) and -198.4 (57a) after it
     - -10,680 (57), -4,340 (57a)
     - +0.8 after 3,071 hold buffers (57); +1.6 after 7,216 (57a)
     - not run
     - not run
     - 36,801 cells at synthesis (run 56)
     - ``r17_top_gates_hold_cells.rst``; the enable and the capture multiplexer's select led to design review row 43
   * - 58 top
     - the RTL of design review row 43 from synthesis to the tree: hold cells in one pass that may break setup (58), plain buffers (58a), hold cells in a pass that keeps setup before plain buffers (58b); 58b on to the global route with setup repair
     - +0.15 before hold repair; after it -123.2 (58), -78.6 (58a), -89.9 (58b); 58b: -248.6 after setup repair on the route, -351.0 at the stage's end
     - -10,276 (58), -584 (58a), -1,073 (58b) after the tree; -23,011 at 58b's route end
     - after the tree +6.3 (3,199 buffers), +7.3 (7,291), +6.3 (3,202 and 13); 58b: -266.6 at the route's end (the factor store gate's registers at FF)
     - 0 in 58b's first and final route (35.03% usage)
     - 58b stopped in its first detailed route
     - 36,400 cells at synthesis
     - ``r17_top_gates_hold_cells.rst``; the factor store's gate stood 222 um from its tree's root, which led to placing gates beside their roots
   * - 59 top
     - run 58's RTL and placement; the tree stage places each top gate beside its tree's root; global route with setup repair, trim and a full reroute
     - -116.6 after the tree; -53.2 after setup repair on the route; -300.5 at the stage's end (``det_data`` behind one branch of the register tree)
     - -1,579 after the tree; -35,256 at the route's end
     - +7.3 after the tree (2,848 and 7 hold buffers); -251.8 at the route's end (port registers behind the same branch)
     - 0 in the first and final route (34.35% usage)
     - 18,352, 3,505 and 2,605 violations in the first route's three rounds; the routed ECO's route session was lost with the machine
     - 36,400 cells at synthesis
     - ``r17_top_gates_hold_cells.rst``; the final full route took one non-leaf clock net (``clknet_3_2_0_clk``) onto M2 and M3 for 266 of its 298 guides, 355 ps at FF and 394 ps at SS into ``wire17779``
   * - 60 lane
     - the rebuild after the machine's replacement, ``make lane THREADS=8`` on commit af595ab to the route and the threshold-voltage pass; the routed ECO passes read SPEF extracted in a session of their own (60b)
     - -0.38 on the global route; -20.9 at sign-off after the threshold-voltage pass (20 endpoints); -5.4 after the routed pass (60b, flow extraction)
     - -146.8 at sign-off after the threshold-voltage pass
     - +10.0 on the global route; +2.9 at sign-off after the threshold-voltage pass; +8.3 after the routed pass (60b)
     - 0
     - 0 after nine rounds (2 h 17 min at eight threads); the routed pass extracted in its own session read 713,986 at 30% of its first round; with the separate extraction (60b) 1,917, 729, 624, 2, 2 and 0 over six rounds (1 h 19 min at six threads)
     - 7,288 (sign-off, threshold-voltage pass)
     - ``r18_rebuild_clock_trunk.rst``; sign-off with ``--record`` of the threshold-voltage pass: SIGNOFF FAIL on slack, clocks (3 pins at 60.59 ps at TT) and electrical (67 pins over 320 ps at SS in the register file's read multiplexers); after both routed passes (60b; second pass's route 0 after seven rounds, setup +15.9 ps, hold +9.3 ps on the flow's extraction) sign-off with ``--record``: slack passes, fails on clocks (3 pins at 60.56 ps at TT) and electrical (3 pins at SS, worst 371 ps)
   * - 60 top
     - the rebuild from synthesis on the lane's global-route views (``views_grt``) to the global route, the clock nets' layer report, leaf branch split at the tree
     - +0.43 after placement repair; -160.2 after the tree's hold repair; -196.9 at the route's end
     - -2,736 after the tree; -18,761 at the route's end
     - +2.1 after the tree (3,259 hold cells and 6 buffers); -131.4 at the route's end
     - 0 in the first and final route (32.9%)
     - stopped in its first detailed route for run 61
     - 36,400 cells at synthesis
     - ``r18_rebuild_clock_trunk.rst``; a non-leaf clock net (``net17631``) on a 110 um M3 trunk in the final route; the free tree's level-1 stage took 207.8 ps at SS
   * - 61 top
     - run 60's tree through the global route with the trim repeated after the full route, first detailed route (three rounds), the routed ECO on the rebuilt lane's views, its whole route, the threshold-voltage pass, finish, GDS with the lane's threshold-voltage pass, sign-off
     - -175.4 at the route's end; -178.2 after the ECO's setup repair; sign-off -225.9 at SS (84 endpoints), -13.5 at TT
     - -11,479 at the route's end; sign-off -2,869
     - -109.8 at the route's end; +10.0 after the ECO's 1,117 hold cells; sign-off -47.8 at SS, -33.0 at FF (57 endpoints)
     - 0 in the first and final route, and in the ECO's whole route
     - first route 18,090, 3,298 and 2,784; the ECO's route 0 after seven rounds (53 min at eight threads), after two stops on DRT-0222 (leaf buffers that drove nothing)
     - 36,400 cells at synthesis
     - ``r18_rebuild_clock_trunk.rst``; sign-off with ``--record``: SIGNOFF FAIL, 22 checks passing, failed on macros, drc, lvs (the lane's early views under the top's layout) and levels, open on slack, clocks (port skew 80.9 ps on 101 registers, clock slew 166.4 ps on 249 pins) and electrical
   * - 62 lane
     - the rebuild after the second replacement, ``make`` on commits b17ef6a and 85b2ad8 to the threshold-voltage pass's extraction, then by the make rules' commands the single routed pass (split, clock leaves split of commit 413b868, design, setup and hold repair), the threshold-voltage pass of commit d3e11ef (setup, hold and slew swaps), finish, GDS, views and sign-off
     - -0.38 on the global route; -34.6 after the routed pass (flow extraction); sign-off +9.0
     - -0.38 on the global route; sign-off 0
     - +10.0 on the global route; -1.5 after the routed pass; sign-off +3.5
     - 0
     - 0 after nine rounds (3 h 15 min at eight threads beside the top, 14.6 GB peak); the routed pass's first run 2,383, 784, 636 and 61, stopped; its second 2,404, 778, 654, 42, 4, 4 and 0 over seven rounds (about 2 h at eight threads)
     - 7,299.6 (sign-off)
     - ``r19_slot_map_early_views.rst``; the routed pass split 10 resistive nets with 18 buffers and 2 clock leaves, added 114 hold buffers; its sign-off failed on an output budget (-40.1 ps), setup -1.7 ps, hold -1.5 ps and one load at 337.9 ps; after the threshold-voltage pass (82 swaps) sign-off with ``--record``: SIGNOFF PASS, 26 checks
   * - 62 top
     - synthesis (RTL of commit b17ef6a, equal at four lanes to the slot map's), floorplan to global route on the global-routed lane's views with whole-face obstructions, a tree buffer every 60 um, first detailed route (three rounds), the routed ECO's repairs on the views of the lane's threshold-voltage pass and its whole route, the threshold-voltage pass with hold and slew swaps (commit d3e11ef), finish and read-back on the lane's final views, GDS, sign-off
     - -113.4 after the tree's hold repair; -169.3 at the route's end; -124.4 after the ECO's setup repair; -182.2 on the ECO's whole global route; -245.0 after its detailed route; sign-off -188.7 (91 endpoints)
     - -828 after the tree; -7,726 at the route's end; -20,808 after the ECO's route; sign-off -2,809
     - +7.7 after the tree (3,146 and 6 hold cells); -67.7 at the route's end; -3.9 after the ECO's 1,082 hold cells; -53.0 after its detailed route; sign-off -26.6 at SS (21 endpoints), -39.4 at FF (43)
     - 0 in the first route after 25 extra iterations (34.4%), 0 in the ECO's whole route after 10
     - first route 17,978, 3,264 and 2,541; the ECO's route 19,007, 3,455, 2,636, 199, 61, 8, 7, 7, 1, 1, 1 and 1 over 12 rounds (1 h 48 min at six threads); sign-off routing, DRC and LVS pass
     - 36,400 cells at synthesis
     - ``r19_slot_map_early_views.rst``; the BIST results' bound into tck met by 330.9 ps at the global route; sign-off with ``--record``: SIGNOFF OPEN, 26 checks passing, open on slack, clocks (port skew 108.6 ps, clock slew 184.6 ps at TT on 176 pins) and electrical (slew on 51 pins at SS, one output over its capacitance)
   * - 63 lane
     - the rebuild after the third replacement, ``make THREADS=8 lane-views-grt`` and ``make THREADS=8 lane`` on commit 1272601 (lane RTL of commit 3be0fcf); not signed off
     - -22.6 after the threshold-voltage pass; -34.6 after the routed pass; +8.9 after the last threshold-voltage pass (flow extraction)
     - -205 after the routed pass; 0 after the last pass
     - +2.9; -1.5; +3.5 (the same stages)
     - 0
     - 0 after nine rounds (2 h 48 min at eight threads beside the top); the routed pass 2,404, 778, 654, 42, 4, 4 and 0
     - run 62's
     - ``r20_zero_columns.rst``; run 62's lane figures repeated step for step
   * - 63 top
     - synthesis of commit 1272601 (the sort unit's zero rule), floorplan to first detailed route on the lane's global-route views, the routed ECO's repair and route sessions on the lane's threshold-voltage views; stopped before the threshold-voltage pass
     - -34.0 after the tree; -172.9 at the route's end; -110.5 after the ECO's setup repair; -458.1 on the ECO's whole global route; -656.4 after its detailed route (flow extraction)
     - -171 after the tree; -5,269 at the route's end; -46,844 after the ECO's route
     - +2.4 after the tree; -174.6 at the route's end; -70.2 after the ECO's 1,560 hold cells; -100.7 after its detailed route
     - 0 in the first route and the ECO's whole route
     - first route 17,895, 3,557 and 2,844; the ECO's route 0 after eight rounds (1 h 37 min at six threads)
     - not read
     - ``r20_zero_columns.rst``; not signed off
   * - 64 lane
     - the rebuild after the fourth replacement, ``make THREADS=8 lane-views-grt`` and ``make THREADS=8 lane`` on commit 74de955 (lane RTL of commit 3be0fcf), then sign-off with ``--record``
     - -22.6 after the threshold-voltage pass; -34.6 after the routed pass; +8.9 after the last threshold-voltage pass (flow extraction)
     - 0 after the last pass
     - +2.9; -1.5; +3.5 (the same stages)
     - 0
     - 24,184, 4,787, 4,015, 336, 57, 18, 5, 5 and 0 over nine rounds (2 h 12 min at eight threads beside the top); the routed pass 2,404, 778, 654, 42, 4, 4 and 0
     - run 62's
     - ``r21_dependent_columns.rst``; run 62's lane figures repeated; the lane's own checks pass
   * - 64 top
     - synthesis of commit f62d0d8 (the diagonal rule), floorplan to global route on the lane's global-route views; stopped in its first detailed route
     - -61.5 after the tree; -580.1 at the route's end
     - -45,461 at the route's end
     - +7.0 after the tree; -541.7 at the route's end
     - 0
     - stopped in the first round
     - not read
     - ``r21_dependent_columns.rst``; the register tree's leaf 58 hung 230 um from its branch buffer across the lanes' band
   * - 64b top
     - run 64's placement; the tree with the leaf reach (``reparent_far_leaves``, 4 leaves moved) and its global route; first detailed route; the routed ECO's repair session on the lane's threshold-voltage views and its route session; the threshold-voltage pass, finish and read-back on the lane's final views
     - -57.2 after the tree; -209.4 at the route's end; -391.7 before the ECO; -209.1 after its setup repair; -235.2 on its whole global route; -372.8 after its detailed route; -407.4 after the threshold-voltage pass (flow extraction); -183.7 at the final stage on the routed lane's abstract
     - -13,071 after the ECO's setup repair; -16,261 after its route; -3,832 after the threshold-voltage pass
     - +7.0 after the tree; -101.6 at the route's end; -172.3 before the ECO; -131.4 after its 874 hold cells; -62.0 on its whole global route; -78.6 after its detailed route; -53.8 after the threshold-voltage pass; -61.8 at the final stage
     - 0 at the route's end and in the ECO's whole route
     - first route 19,304, 3,732 and 3,113; the ECO's route 0 after ten rounds
     - not read
     - ``r21_dependent_columns.rst``; not signed off in this record
   * - 65 lane
     - the rebuild after the fifth replacement, ``make THREADS=8 lane-views-grt`` and ``make THREADS=8 lane`` on commit 432db30 (lane RTL of commit 3be0fcf); stopped in its detailed route at the session's end
     - +0.4 after the tree; -0.4 at the global route's end
     - not read
     - +9.2 after the tree; +10.0 at the global route's end
     - 0
     - 24,184, 4,787, 4,015, 336 and 57 over the first five rounds (run 64's counts)
     - not read
     - ``r22_held_rank_drop.rst``; not signed off
   * - 65 top
     - synthesis of commit 432db30 (diagonal limit 64 lane LSB), floorplan to first detailed route on the lane's global-route views; the routed ECO's repair session on the same views and its route session; stopped in the ECO's detailed route at the session's end
     - -130.3 after the tree; -270.8 at the route's end; -277.7 before the ECO; -100.2 after its setup repair; -327.9 on its whole global route
     - -764 after the tree; -14,922 at the route's end
     - +7.3 after the tree; -86.6 at the route's end; -89.1 before the ECO; -18.2 after its 1,049 hold cells; -48.1 on its whole global route
     - 0 at the route's end and in the ECO's whole route
     - first route 18,626, 3,495 and 2,979; the ECO's route 18,857 after its first round, stopped in its second
     - not read
     - ``r22_held_rank_drop.rst``; not signed off
