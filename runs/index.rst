Runs
====

Each row is a run that decided something. Clocks are ideal and hold is not repaired before a clock tree exists, so hold reads 0 at those stages. Overflow comes from the global router (five iterations for the top's placement runs), DRC from the detailed router and the sign-off command. Timing is at SS with 5% OCV and 27 ps setup uncertainty (hold at FF), on the typical-only SRAM views, and is an estimate. ``signoff.csv`` holds the figures that ``signoff run --record`` wrote.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - 01
     - lane, WINDOW 128
     - detailed placement
     - -14.7 ps
     - -14.7 ps
     - 0
     - not run
     - not run
     - core 190.78 x 109.62 um, 47.95%
     - ``01_lane_first_placement.rst``
   * - 02
     - lane, WINDOW 64
     - synthesis
     -
     -
     -
     -
     -
     - 27,303 cells
     - ``02_window_choice.rst``
   * - 03
     - lane, WINDOW 64
     - detailed placement
     - -13.4 ps
     - -15.6 ps
     - 0
     - not run
     - not run
     - core 175.28 x 100.98 um, 47.78%
     - ``03_lane_window64.rst``
   * - 04
     - lane
     - detailed placement, views
     - +3.4 ps
     - 0
     - 0
     - not run
     - not run
     - core 175.39 x 100.98 um, 47.74%
     - ``04_lane_segment_free.rst``
   * - 05a
     - top
     - detailed placement
     - -53.9 ps
     - -6,152 ps
     - 0
     - not run
     - not run
     - die 404.30 x 232.47 um, 51.0%
     - ``05_top_egress_slices.rst``
   * - 05b
     - top, sliced egress
     - detailed placement
     - -4.1 ps
     - -20.8 ps
     - 0
     - 206,996 (global route)
     - not run
     - die 404.30 x 232.47 um, 51.3%
     - ``05_top_egress_slices.rst``
   * - 06a
     - top, corridors and margins
     - global route
     - -3.9 ps
     - -15.7 ps
     - 0
     - 89,833
     - not run
     - die 426.44 x 238.41 um
     - ``06_top_crossings.rst``
   * - 06b
     - top, band buffers
     - global route
     - -11.6 ps
     - -137.4 ps
     - 0
     - 43,028
     - not run
     - die 426.44 x 238.41 um
     - ``06_top_crossings.rst``
   * - 06c
     - top, memory rows apart
     - global route
     - 
     - 
     - 0
     - 30,997
     - not run
     - die 428.38 x 238.41 um
     - ``06_top_crossings.rst``
   * - 06d
     - top, 12 um margins
     - global route
     - -12.9 ps
     - -194.0 ps
     - 0
     - 16,096
     - not run
     - die 430.38 x 242.46 um, 49.2%
     - ``06_top_crossings.rst``
   * - 07
     - lane
     - GDS, full sign-off
     - 0 (+32.9 ps at sign-off)
     - 0
     - -8.6 ps (sign-off, FF)
     - 0
     - 0 (router), sign-off routing passes
     - die 177.55 x 103.14 um
     - ``07_lane_routed.rst``
   * - 08
     - top, strips fed from the clock port
     - clock tree
     - -124.3 ps
     - -2,082.5 ps
     - -3.5 ps
     - not run
     - not run
     - die 430.38 x 242.46 um
     - ``08_top_clock_tree.rst``
   * - 09a
     - top, fifteen iterations
     - global route
     - -645.4 ps
     - -354,574 ps
     - -334.1 ps
     - 36,032
     - not run
     - die 430.38 x 242.46 um
     - ``09_top_first_route.rst``
   * - 09b
     - top, three iterations
     - global route
     - -186.4 ps
     - -7,905 ps
     - -20.8 ps
     - 36,408
     - not run
     - die 430.38 x 242.46 um
     - ``09_top_first_route.rst``
   * - 09c
     - top, first dirty route
     - GDS, full sign-off
     - -406.8 ps (sign-off, SS)
     - 
     - -223.4 ps (sign-off, SS)
     - 36,408
     - 83,692 (router)
     - die 430.38 x 242.46 um
     - ``09_top_first_route.rst``
   * - 10
     - lane, memory clock taps, hold ECO
     - GDS, SIGNOFF PASS
     - +2.3 ps (sign-off, SS)
     - 0
     - +3.7 ps (sign-off, FF)
     - 0
     - 0
     - die 177.77 x 103.14 um
     - ``10_lane_clock_taps.rst``
   * - 11
     - top, corridors, memory rows about a merge band, clock feeds
     - global route
     - -2,018.3 ps (before repair)
     - -84,431 ps
     - -62.5 ps
     - 2,351
     - not run
     - die 450.52 x 250.29 um
     - ``11_top_floorplan.rst``
   * - 12
     - top, 12 um west corridor
     - GDS, full sign-off
     - -570.6 ps (sign-off, SS)
     - -29,780 ps
     - -15.2 ps (sign-off, SS)
     - 305
     - 4,017 (router)
     - die 450.52 x 250.29 um
     - ``12_top_route.rst``
   * - 13
     - top, full-rate intake, crossing plan with repeater stations
     - global route
     - -1,476.1 ps (before repair)
     - -1,816,240 ps
     - -553.0 ps
     - 1,626
     - not run
     - die 450.47 x 250.29 um
     - ``13_top_full_rate.rst``
   * - 14
     - top, hold repair off setup paths, per-layer route adjustments, M7 lane straps at 2 um
     - global route (stopped in its repair)
     - -194.4 ps (after the tree)
     - -24,971 ps
     - -12.4 ps
     - 152
     - not run
     - die 450.47 x 250.29 um
     - ``14_top_hold_and_gates.rst``
   * - 15
     - top, run 14 with the clock gates split by place
     - detailed routing, stopped in its fifteenth iteration
     - -142.1 ps (after the tree)
     - -53,804 ps
     - -3.8 ps (``func``)
     - 43
     - 2,000 (router, after 14 iterations)
     - die 450.47 x 250.29 um
     - ``14_top_hold_and_gates.rst``, ``15_top_detail_route.rst``
   * - E3
     - top, run 15's netlist, the four staging memories at the north end
     - placement, ten-iteration global route
     - -141.6 ps (route, no repair, ideal clocks)
     - -14,395 ps
     - 0
     - 326
     - not run
     - die 450.47 x 250.29 um
     - ``15_top_detail_route.rst``
   * - E3b
     - top, run 15's netlist, the upper staging pair at the north edge (this commit's floorplan)
     - global route (stopped in its repair)
     - -70.7 ps (after the tree); -336.2 ps (global route, before repair)
     - -15,732 ps (after the tree)
     - -2.5 ps (``func``)
     - 53 (placement), 54 (global route)
     - not run
     - die 450.47 x 250.29 um
     - ``15_top_detail_route.rst``
   * - 16
     - top, E3b's floorplan on this commit's flow (no timing repair at global route)
     - detailed route, first iteration (cut off by a machine shutdown)
     - -70.7 ps (after the tree); -472.6 ps (end of global route)
     - -15,732 ps (after the tree)
     - -2.5 ps (``func``, after the tree)
     - 50 (54 after the stage's reroute)
     - 61,027 router violations after the first iteration
     - die 450.47 x 250.29 um
     - ``15_top_detail_route.rst``
   * - 17
     - top, run 16's flow with eight cuts in each M5-to-M8 stack
     - final database and GDS after the ECO stage and its fix round; sign-off
     - -70.7 ps (after the tree); -194.3 ps (end of global route); -451.3 ps at sign-off
     - -15,727 ps (after the tree); -55,563 ps (end of global route); -117,700 ps at sign-off
     - -2.5 ps (``func``, after the tree); -14.5 ps at SS and -7.5 ps at FF at sign-off
     - 0
     - router 0 (33,984 after the first iteration); ECO route 2, fix round 0; sign-off 312 markers, 136 routing shorts, 1 LVS short at the edge pins
     - die 450.47 x 250.29 um
     - ``17_top_grid_stacks.rst``
   * - 18
     - top, run 17's routed top with a second ECO round (repair on extracted wires, port pins cut back to 0.15 um)
     - final database and GDS after the second round; sign-off, and ``--release`` (27 checks pass)
     - -83.7 ps (round 2's repair, its own reading); -184.0 ps at sign-off, -47.1 ps at TT
     - -29,667 ps (final report, ``func``); sign-off 720 endpoints missing
     - -11.9 ps at SS, -7.8 ps at TT and -6.7 ps at FF at sign-off
     - 0
     - router 0 (round 2: 42,505 after the first iteration, 0 after 36); sign-off routing, LVS and DRC pass
     - die 450.47 x 250.29 um
     - ``18_top_second_eco.rst``
   * - 19
     - top, run 18's routed top with a third ECO round (20% slew margin, buffer chains on the test-enable nets)
     - third round's repair; route stopped three times (141 violations after 15 iterations; 23 after 41 iterations of the second start, 5 h 30 min in; with only the changed cells' 1,218 nets stripped, 685 after 6 iterations and a second DRT-1231), no final database
     - -66.0 ps (round 3's repair, its own reading)
     - 
     - -21.4 ps at SS (the repair's reading, ``u_egress/count[0]``)
     - 0
     - router 23, then 685, when stopped
     - die 450.47 x 250.29 um
     - ``19_top_third_eco.rst``
   * - 20
     - top, grid variants on run 18's final database, for IR only
     - grid rebuilt and early IR; no route
     - 
     - 
     - 
     - 
     - not run
     - early IR from 2.13% and 2.56% (run 18's grid) to 1.57% and 1.94% (M5 at 0.9 um, full stacks over the memories, M7 over the lanes at 1.5 um); on the workload's power the lanes stay at 2.08% and 2.10% (estimates)
     - ``20_grid_variants.rst``
   * - 21
     - top, run 18's netlist with pins 0.15 um deep, run 20's grid c5 and a buffer at the clock port (the grid c5 is not in the flow)
     - global route (stopped in its repair)
     - -2.9 ps (placement); -75.1 ps after the tree (-128.4 ps on the same placement without the port buffer)
     - -16,338 ps after the tree (``func``)
     - met after the tree (``u_egress/count[0]`` +4.9 ps)
     - 46,020 (global route, 30 extra iterations); grid c6 on the same tree: 666
     - not run
     - die 450.47 x 250.29 um, 51.9%
     - ``21_top_next_trial.rst``
   * - 21b
     - top, run 21 on this commit's grid (pins 0.15 um deep, a buffer at the clock port; in the flow from commit ``e6f4a60``)
     - global route and its repair
     - -75.1 ps after the tree; -222.5 ps before the global route's repair and -241.9 ps after (21a, the same placement without the port buffer: -246.1 ps before repair)
     - -16,338 ps after the tree; -48,905 ps after global route
     - met after the tree; -9.3 ps after global route
     - 0 (9 extra iterations)
     - not run
     - die 450.47 x 250.29 um, 51.9%
     - ``21_top_next_trial.rst``
   * - 22
     - top, run 19's round-3 repair of run 18's routed top, every net routed again from a fresh global route
     - final database, sign-off
     - -140.8 ps at sign-off (568 endpoints); TT and FF met
     - -14,720 ps at sign-off
     - -21.6 ps at FF (121 endpoints), -13.9 ps at SS
     - 0 (21 extra iterations)
     - 0 after 33 iterations (6,240 s); clock slew 97.4 ps at TT on 10 pins, 194 slew pins at SS
     - die 450.47 x 250.29 um
     - ``22_top_full_reroute.rst``
   * - 22b
     - top, run 22 with the clock nets' wires kept through the full route
     - final database, sign-off (SIGNOFF OPEN, 26 passed)
     - -134.3 ps at sign-off (573 endpoints); TT and FF met
     - -16,530 ps at sign-off
     - -9.6 ps at FF (12 endpoints), -6.5 ps at SS (4)
     - 0 (37 extra iterations)
     - 0 after 28 iterations (6,395 s); clock slew 56.2 ps at TT; 247 slew pins at SS
     - die 450.47 x 250.29 um
     - ``22_top_full_reroute.rst``
   * - 23
     - top, run 21b's pins and port buffer with test-enable chains at the tree stage and the route stage's slew repair at 20% and 10% margins (branch commit ``23adc33``; in the flow from commit ``e6f4a60``)
     - global route and its repair
     - -75.1 ps after the tree; -220.8 ps before the global route's repair and -213.9 ps after
     - -16,310 ps after the tree; -46,723 ps after global route
     - met after the tree; -16.4 ps after global route
     - 0
     - not run
     - die 450.47 x 250.29 um; 45 slew pins on the global route's parasitics (run 21b: 139)
     - ``23_top_tree_chains_trial.rst``
   * - 24
     - top, run 23 with the placement estimates of signal wires scaled by 1.3 (branch commit ``e69720f``; not in the flow)
     - global route and its repair
     - -122.5 ps at global route before the stage's repair (run 23: -220.8 ps), -183.2 ps after
     - -33,292 ps before the stage's repair, -36,473 ps after
     - -32.1 ps after global route; 4,188 hold buffers at the tree (run 23: 2,126)
     - 0
     - not run
     - die 450.47 x 250.29 um; 152 slew pins on the global route's parasitics
     - ``24_top_wire_scale_trial.rst``
   * - 25
     - top, run 23 with the placement estimates of signal wires scaled by 1.3 around the setup repairs alone (branch commit ``29b2a16``; in the flow from commit ``e6f4a60``)
     - global route and its repair
     - -88.4 ps after the tree (scaled estimates); -212.3 ps before the global route's repair and -121.1 ps after (run 23: -213.9 ps, run 17: -194.3 ps)
     - -34,135 ps after global route
     - -8.3 ps after global route
     - 0
     - not run
     - die 450.47 x 250.29 um; 76 slew pins on the global route's parasitics
     - ``25_top_setup_scale_trial.rst``
   * - 26
     - lane, rebuilt with its ECO's hold repair at 8 ps and the placed cells locked
     - sign-off
     - +3.6 ps
     - 0
     - +7.5 ps at FF
     - 0
     - 0
     - die 177.77 x 103.14 um; SIGNOFF PASS, 28 checks
     - ``26_lane_hold_margin.rst``
   * - 27
     - top, the mended RTL on run 26's lanes with runs 21b, 23 and 25's flow (commit ``e6f4a60``)
     - detailed route
     - -111.3 ps after the tree; -122.7 ps before the global route's repair and -157.6 ps after
     - -77,578 ps after global route
     - -31.7 ps after the tree (one endpoint at the repair's end); -30.3 ps after global route
     - 0
     - see the record
     - die 450.74 x 250.29 um (over the 112,800 um2 goal); 138 slew violations at the route stage's repair
     - ``27_top_new_netlist.rst``
   * - 28
     - top, run 27's netlist on the floorplan held to the area goal (commit ``7b50377``)
     - detailed route, interim sign-off without its ECO round
     - -225.6 ps after global route; -247.2 ps at the interim sign-off (met at TT and FF)
     - -199,133 ps after global route; -246,114 ps after the route
     - -8.2 ps after global route; at the interim sign-off -4.8 ps at SS, -6.1 ps at FF, -36.0 ps in shift at SS
     - 0
     - 0 after 22 iterations (7,263 s); sign-off drc and lvs pass once the top's vias are renamed
     - die 450.63 x 250.29 um (112,788 um2), 52.0%
     - ``28_top_area_floorplan.rst``
   * - 29
     - top, the RTL whose writes wait for the synchronized ``hresetn`` (commit ``adf1322``), from synthesis on run 28's floorplan
     - sign-off of the detailed route without its ECO round
     - -122.4 ps after global route; -159.4 ps at sign-off (met at TT and FF)
     - -35,580 ps after global route
     - -16.5 ps after global route; at sign-off met at SS, -7.9 ps at TT, -22.8 ps at FF, -24.9 ps in shift at SS
     - 0
     - 0 after 43 iterations (8,343 s); drc and lvs pass
     - die 450.63 x 250.29 um (112,788 um2); SIGNOFF FAIL, 24 checks (clocks: 6 clock pins at 62.9 ps of slew at TT)
     - ``29_top_hresetn_write_wait.rst``
   * - 30
     - top, the RTL whose write wait no bus input loads (commit ``7c0cf30``), from synthesis on run 28's floorplan
     - sign-off of the detailed route without its ECO round
     - -121.6 ps after global route; -150.6 ps at sign-off (met at TT and FF)
     - -37,587 ps after global route
     - -10.1 ps after global route; at sign-off -5.7 ps at SS, -18.7 ps at TT, -24.2 ps at FF, in both modes
     - 0
     - 0 after 26 iterations (5,488 s); drc and lvs pass
     - die 450.63 x 250.29 um (112,788 um2); SIGNOFF OPEN, 26 checks (ir, slack and electrical open)
     - ``30_top_hresetn_wait_count.rst``
