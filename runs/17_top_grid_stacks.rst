Run 17: the M5-to-M8 stacks leave M6 its tracks
===============================================

Run 17 is the flow of commit ``fc30b22``, built on eight threads from the committed files on a new build machine: ``make lane-final lane-abstract THREADS=8``, then ``make build/mayfly_sju/7_2_detail_route.odb SJU_THREADS=8 THREADS=8``. The lane was rebuilt from its sources first, since the machine's build folder was lost with run 16. Its only change from run 16 is the top's grid (``flow/mayfly_sju/pdn.tcl``, ``m5_m8_rows`` in ``flow/mayfly_sju/setup.tcl``).

Diagnosis
---------

Runs 15 and 16 left their violations on M6 over the spine: after the router's fourth iteration of run 15, 3,151 of its 8,014 violations stood on M6, which carries 6% of the wire, and run 16's first iteration left about 16,100 of 61,027 there. Over the spine the memories block M1 to M4 and M6 is the only horizontal signal layer above them. Each M8 strap is 2 um wide, a VDD and a VSS strap in every 6 um, and where it crosses an M5 strap of its net, every 2.7 um, the grid stood a via stack from M5 to M8 whose M6 is split into one 54 nm pad a cut (M6.W.2, see the grid's comments). With 25 rows the pads fill the strap's height, so every M6 track under an M8 strap was closed at each M5 strap: M6 kept its long wires to the 1 um gaps between the straps, a third of its tracks.

Change
------

The stacks keep eight rows of cuts, centred under the strap, which close 12 of the strap's 31 M6 tracks at each M5 strap instead of all of them. At the platform's 11.8, 8.2 and 8.2 ohm a cut of V5, V6 and V7 (its ``setRC.tcl``), eight cuts put about 3.5 ohm in a stack, against 1.1 with 25.

The deck's rules on the new stacks were read on a 30 x 30 um window of the spine (x 200 to 230 um, y 100 to 130 um): the grid of ``3_pdn.odb`` streamed with ``scripts/stream_gds.sh``, the lanes and memories left out, the layers M5 to M8 cropped, and the platform's ``asap7.lydrc`` run by KLayout on the crop. This was an own run for diagnosis, not a sign-off check. With eight rows it reports no marker inside the window apart from the crop's cut edges and the V5.M6.AUX.2 and V7.M8.AUX.2 markers of the stacks' vias, which the 25-cut stacks gave as well (1,862 and 920, against 5,290 and 2,886 with 25 rows, which also gave 22 V7.M7.EN.1 markers).

Figures
-------

Placement and the tree equal run 16's figure for figure: placement -2.9 ps, after the tree -70.7 ps of setup and -2.6 ps of hold with 3 hold buffers, 355.1 ps to the lanes' clock pins and 718.5 ps at the latest register. The global route differs:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              929559        166902           17.95%             0 /  0 /  0
   Total          6045943       1828038           30.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1179968 um
   timing 7_1_global_route.before_repair: setup WNS -187.3 ps, TNS -43932.6 ps, hold WNS -18.7 ps
   timing 7_1_global_route: setup WNS -194.3 ps, TNS -55562.7 ps, hold WNS -16.5 ps
   7_1_global_route: 434 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (25 rows)
     - run 17 (8 rows)
   * - global-route overflow
     - 50, 54 after the stage's reroute
     - 0, 0 after the stage's reroute
   * - global-route wire
     - 1,236,145 um
     - 1,179,968 um
   * - setup at the stage's end
     - -472.6 ps
     - -194.3 ps
   * - global-route stage
     - 1,310 s
     - 434 s
   * - router's first iteration
     - 61,027 violations, 16,100 on M6, 18.1 min
     - 33,984 violations, 3,463 on M6, 21.5 min
   * - early IR, VDD and VSS (estimate)
     - 2.10%, 2.25%
     - 2.10%, 2.51%

The worst paths at the stage's end run from the job queue's read pointer (``u_dispatcher/u_jobs/read_pointer[1]``, clocked at 694.5 ps) through 33 levels into the transfer queues' entries, clocked at 571.6 ps, and from the strips' delayed clock into the result gates' enables (-153.3 ps). 163 slew misses remain, the worst on the clock gates' test enables (458 ps against 320 ps), which the placement estimate does not show; the ECO stage repairs them on the extracted wires.

The early IR estimate (``flow/mayfly_sju/ir.tcl`` on ``5_detail.odb``, vectorless, each lane one current source at its centre, 269.9 mW, an estimate) keeps VDD at 2.10% and raises VSS from 2.25% to 2.51%: the fewer cuts cost the ground rail 0.26 points. Both stood over the 2.0% target before the change. The ground rail's worst nodes (``reports/VSS.voltage.rpt``) are the staging memories at the die's north edge (``u_staging_ram3`` and ``u_staging_ram2``, 15.8 and 15.7 mV) and at its south edge (``u_staging_ram4``, 15.4 mV), and the input buffers along the south edge (14.9 mV); the supply rail's are the lanes' centres (13.3 mV, where the estimate puts each lane's whole current) and the lower staging pair (12.9 mV). The memories at the edges draw their current through the M5 straps from stacks that now carry eight cuts, at the end of the bump array. More cuts in the stacks over the edge memories, where M6 carries little through the die's edge, is the next grid change, to be judged on the routed top.

Detailed routing
----------------

The router reached zero violations in its 31st iteration (iteration 30), 7,447 s for the stage on eight threads, with 1,067,495 um of wire; its peak memory was 41.5 GB, in the last iterations. Run 15, with 25-cut stacks, stood at 2,000 after fourteen iterations.

.. list-table::
   :header-rows: 1

   * - iteration
     - run 17 violations
     - minutes
     - run 15 violations
   * - 0
     - 33,984
     - 21.6
     - 70,779
   * - 1
     - 10,706
     - 24.7
     - 25,280
   * - 2
     - 9,109
     - 18.1
     - 22,805
   * - 3
     - 1,210
     - 11.8
     - 8,014
   * - 4
     - 390
     - 5.8
     - 5,575
   * - 5
     - 183
     - 2.0
     - 4,665
   * - 8
     - 121
     - 1.3
     - 3,205
   * - 12
     - 85
     - 0.6
     - 2,089
   * - 13
     - 24
     - 14.6
     - 2,000
   * - 20
     - 20
     - 0.2
     - not reached
   * - 28
     - 1
     - 2.1
     - not reached
   * - 30
     - 0
     - 0.0
     - not reached

From iteration 11 the last violations were short and spacing errors on M4 and M6 (85 at iteration 12: 59 on M4, 16 on M6, 5 on M3, 5 on M5), which the later iterations' wider search cleared.

The stage's own timing report (``report_stage_timing`` after the route, ``func``, on the flow's parasitic estimate, not on extracted wires) reads setup -62.3 ps, TNS -220.4 ps, and hold -67.4 ps; its worst setup paths run from the result port's ``m_r_tready`` into the egress's count and ready registers (-62.3 ps), and the core-clock paths keep +62.4 ps. The ECO stage times the extracted wires.

ECO stage
---------

The ECO stage (``flow/mayfly_sju/eco.tcl``) extracts the routed top in a session of its own (``rcx_patterns.rules`` at SS) and times it at SS and FF on that SPEF. On the extracted wires the route reads worse than the route stage's estimate: setup -231.3 ps, TNS -72,874 ps and hold -18.9 ps before repair, with 704 slew and 6 capacitance misses. The worst paths are those of the global route, from the job queue's read pointer through 33 levels into the transfer queues' entries.

.. code-block:: text

   timing 7_3_eco.before_repair: setup WNS -231.3 ps, TNS -72873.6 ps, hold WNS -18.9 ps
   [INFO RSZ-0034] Found 205 slew violations.
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0039] Resized 58 instances.
   [INFO RSZ-0038] Inserted 179 buffers in 214 nets.
       final |  0 |  974 |  0 |  11 |  63 |  +0.0% |  -56.053 |  -252327.8 |  -4916.3 |  359 | u_dispatcher/u_feed_a/slot\[2\].u_gate/u_icg_split_18/ENA
   [INFO RSZ-0051] Resized 974 instances: 213 up, 0 up match, 0 down, 761 VT
       final |  0 |  0 |  0 |  +0.1% | -24.227 | -69.932 | u_egress/count[0]$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Slew and load repair (on the SPEF, with no estimate for the nets it changes) took 179 buffers; setup repair then took the worst slack from -231.3 to -56.1 ps in 2,272 moves, mostly swaps to a faster threshold voltage, and left 359 endpoints, the worst on the feeds' clock-gate enables, which the RTL decides in the cycle that consumes a beat (see ``signoff/pending``). Its buffering (``makeBufferedNet``) failed on the nets without parasitics, as EST-0027 warns. Hold repair took hold TNS from -1,759.9 to -69.9 ps; its summary table reports no buffer, but the database holds 663 new ``HB2xp67`` cells named ``hold*``, counted by comparing the repaired database with the routed one. Its last 24.2 ps stand on the egress's count and ready registers behind ``m_r_tready``. That figure comes from the stage's session with SS and FF loaded together; a session with FF alone on the same SPEF reads +10.4 ps on ``u_egress/count[0]`` (the port's input delay follows the mean clock arrival, which such a session takes from one corner for both), so sign-off, one corner at a time, decides it.

The first ECO route stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatcher/u_queues_a/queue\[1\].u_queue/bank\[1\].head\[164\]$_DFF_P_/SE does not have access point

The flop was not changed; its neighbours were, and the old wires of its untouched scan-enable net left its pin no access point. The second ECO run also removed the wires of every net on a standard cell within 1 um of a new, resized or moved cell (24,919 nets more, 31,478 in all). Its reroute ended its first iteration at 59,754 violations in 19 minutes and its second at 8,004, when the session was stopped.

Three faults of that stage were found by comparing its repaired database with the routed one and are fixed in the committed stage:

- Legalisation ran with every cell free, so that it moved cells far from the repairs. Unchanged cells are now locked around ``detailed_placement`` and placed again after it: 1,110 cells moved or were placed (67,741 held), against 6,559 nets on moved cells before.
- A swap between the L, R and SL flavours of a cell counted as a change, though the flavours share their pin shapes. Such swaps (675) now keep their wires.
- The route ran in the repair session, so that a DRT-1231 lost the repairs. The stage now saves the repaired database (``7_3_eco_repair.odb``), and ``scripts/eco_route.sh`` runs the route in sessions of its own: on DRT-1231 it adds the named cell to a list whose cells' and neighbours' nets lose their wires, and runs the step again (at most five times); any other failure stops it. Violations that a finished route leaves get up to three fix rounds, each of which removes the wires and guides of the nets that the last report names, routes them globally again without allowing congestion and then in detail, and is judged by its own report.

The third ECO run (the committed stage, eight threads) changed 853 new cells (663 hold buffers, 179 slew and load buffers, 11 clones), 257 resized and 675 threshold swaps, and rerouted 23,312 nets (20,996 of them the neighbours' within 1 um). Its route needed no DRT-1231 retry and ran 57 iterations in 1 h 29 min (peak 36.3 GB):

.. code-block:: text

   iteration   0: 54,985 violations     iteration   5:     223
   iteration   1:  7,468                iteration  10:      77
   iteration   2:  4,963                iteration  20:      15
   iteration   3:  1,168                iteration  35:       2
   iteration   4:    424                iteration  56:       2

It left one short, reported twice, on M6 inside ``u_lane2``:

.. code-block:: text

   violation type: Short
   	srcs: net:VSS net:u_merge/net10224
   	bbox = (262.7100, 137.9850) - (263.5950, 138.0160) on Layer M6
   violation type: Short
   	srcs: inst:u_lane2 net:u_merge/net10224
   	bbox = (262.6450, 137.9840) - (263.5950, 138.0160) on Layer M6

``u_merge/net10224`` is a new net: the slew repair's buffer ``u_merge/wire10277`` at (256.2, 144.7) drives ``u_merge/_4790_`` at (252.9, 57.5). The stage's incremental global route, which allows congestion and warned of it (GRT-0115), gave it guides on M2 and M3 inside ``u_lane2``'s outline (x 262.8 to 265.1 um, y 134.5 to 136.2 um), and the router could not leave the lane. The flow's route step does not judge its violation count, so the stage went on to the final database with the short; the fix rounds above now judge it.

Fix round
---------

The fix round, in ``7_3_eco_fix1.*.log``, was run by hand with the stage's committed steps, since the stage had already written its final database. Its attempts, each in a session of its own:

1. Wire and guides of ``u_merge/net10224`` removed, the net marked for the incremental global route by reconnecting its pins: the router stopped at 80% of its first iteration, 13 minutes in, with ``[ERROR DRT-1231] Pin u_merge/staging_write_data\[117\]$_DFF_P_/SE does not have access point``. That flop is one of the neighbours whose nets the stage had routed again.
2. The flop added to the round's list (104 nets of it and its neighbours within 1 um lose their wires, after the global route): the route ended at zero violations in five iterations (322, 29, 6, 3, 3, 0), but 141 nets were left open, so the step stopped without saving. The global route had given the stripped nets no guides, and had left ``net10224`` without any.
3. A session without the router showed that the incremental global route rewrote no guide for a net whose pins were reconnected or whose driver's threshold flavour was swapped, but did route a new net. With an obstruction over each lane's outline on M1 to M6, the rebuilt net took 20 guide boxes, none inside a lane (265 before).
4. The committed fix step: the list stripped before the global route ends, ``net10224`` rebuilt as a new net (pins moved over, name given back after the route), the lanes obstructed for that global route only, and a check that every open net has guides before the router starts. The route ended at zero violations in four iterations (402, 27, 15, 0), 39 minutes on eight threads, and saved ``7_3_eco.odb``.

The final stage (164 s) and the GDS merge (21 s) then ran from that database through ``make sju-final``, after the ECO stage's stamp was written for the committed scripts by hand (the stage's result had been produced by them step by step, so it was not run again).

Final database
--------------

The flow's final report (SS, the final SPEF read once, ``report_stage_timing``):

.. code-block:: text

   timing final: setup WNS -451.3 ps, TNS -117574.4 ps, hold WNS -24.2 ps
   timing final.func: setup WNS -451.3 ps, TNS -117705.2 ps, hold WNS -15.0 ps

Setup is worse than the ECO stage's repair read (-56.1 ps), because that repair sized its buffers on nets without parasitics (EST-0027, wire load models). The worst path:

.. code-block:: text

   432.0  ^ u_lane2/core_clk (mayfly_lane)
   910.3  ^ u_lane2/out_keep[3] (mayfly_lane)
   1008.9 ^ u_merge/wire10257/Y (BUFx2_ASAP7_75t_L)       73.2 fF, slew 462.4 ps
   1686.1 ^ u_merge/_6534_/Y (AO221x1_ASAP7_75t_R)         677.2 ps
   1899.1 v u_merge/staging_write_data[301]$_DFFE_PP_/D    slack -451.3 ps

``wire10257`` is a BUFx2 that the stage's slew repair put on a long net from the lane's output, with no parasitics to size it by; the routed net behind it is 73.2 fF. Likewise, the test-enable net ``net10248`` of the merge's result gates (a BUFx16f at (256, 54) driving 24 pins from y = 54 to 193 um, 106 fF of wire) reaches 2,030 ps of slew at ``u_merge/u_gate_result/u_icg_split_9/SE``. The transfer queues' entries miss by up to 386.8 ps. The next ECO round repairs on the final SPEF, where every net has parasitics, and routes only the nets that it changes.


Sign-off
--------

``signoff run signoff/mayfly_sju.toml --record -j 12`` on the final database (34 minutes) gives SIGNOFF FAIL: 22 checks pass (lock, placement, size, structure, design, grid, crossings, equivalence, parasitics, corners, macros, bench, power, coverage, RTL, gate-level bench, exceptions, constrained, SDC, mutants, levels, goals); routing, IR, DRC, LVS, slack and electrical fail as the pending list expected; and clocks failed only on its pending row, since port skew and clock slew passed, so this commit removes that row. The command's lines:

.. code-block:: text

   fail setup/func/SS: -0.45134 ns (at least 0), u_lane2/out_keep[3] to u_merge/staging_write_data[301]$_DFFE_PP_/D; 1332 of 27432 endpoints miss
   fail setup/func/TT: -0.14733 ns, same path; 60 endpoints miss
   fail setup/func/FF: -0.006032 ns, m_r_tready to u_egress/g_data[7].u_slice/read_select[0]$_SDFFE_PN1P_/D; 2 endpoints miss
   fail output_setup/func/SS: -0.012692 ns, u_egress/g_data[7].u_slice/read_select[0]$_SDFFE_PN1P_/QN to m_r_tdata[313]
   fail hold/func/SS: -0.014538 ns, m_r_tready to u_egress/count[0]$_SDFF_PN0_/D; 2 endpoints miss (and in shift)
   fail hold/func/FF: -0.0075 ns, u_dispatcher/segment_index[4]$_DFFE_PP_/QN to u_dispatcher/u_queues_b/queue[1].u_queue/bank[1].entries[186]$_DFF_P_/D; 4 endpoints miss (and in shift)
   fail slew/func/SS: 258 pins over; worst u_merge/u_gate_result/u_icg_split_9/SE 2.03 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_dispatcher/u_queues_b/queue[0].u_queue/_3705_/Y 24.48 fF (at most 23.04)
   fail drop/VDD: 2.3057 % (at most 2), 14.5 mV at u_lane2 (350.514, 181.713)
   fail drop/VSS: 2.4614 % (at most 2), 15.5 mV at u_staging_ram3/u_macro (231.466, 230.832)
   fail shorts (routing): 136 shorts: VSS to s_b_tdata[111] on M4 at 0.222 38.607 um, ... and 131 more
   fail shorts (lvs): 1 shorts: VSS to haddr[11] to hrdata[10] to hrdata[28]
   fail rule/M4.AUX.3: 92, rule/M4.S.1: 78, rule/M5.AUX.3: 6, rule/M6.AUX.3: 104, rule/M6.S.1: 32 (240 of 1,196 windows)
   figures: power_mw=269.82 wire_length_um=1.0849e+06 synth_cells=50558 timed_endpoints=55741 cell_area_um2=10205

Power and IR rest on the SRAM power estimates, and paths through the memories on their typical-only views.

The routing shorts, the LVS short and the DRC markers share one cause. The port pins reach 0.3 um in from the die edge. On the west edge, the VSS M5 strap at x 0.192 to 0.408 um has an M2-to-M5 via stack at every rail, and an M4 pin on a track that meets a rail overlaps the stack's M4 pad (136 pins). On the south edge, the M5 VSS straps reach down to y 0.258 um, over the first rail, and three M5 pins (``haddr[11]``, ``hrdata[10]``, ``hrdata[28]``) on their tracks overlap or abut their foot by 42 nm, which joins them to VSS in the traced layout. The router reported none of it. The fix belongs to the floorplan: pins shallower than the straps' foot and stacks, or the first straps moved in from the edges. The commit after this record sets the top's ``pin_depth`` to 0.15 um; a floorplan and grid of that flow (``3_pdn.odb`` in a build folder of its own) has no pin that touches a supply shape or via on its layer, where run 17's final database has 341 such contacts, counted by an ad hoc script that takes each supply via's outline on both its layers. It has not been routed.

Own checks on the final netlists and sign-off's parasitics:

- ``make scan-shift``: passes, the lane's 8 chains and the unit's 48 (the trace first stopped on an escaped bus name with a bit select, which this netlist has; the reader now takes it).
- ``make bist-gates``: passes on all 42 memories.
- ``make flat-timing``: all four runs fail. ``func`` at SS: setup -459.6 ps (2,452 endpoints; the worst across a lane boundary, -224.1 ps on paths that end inside a lane), hold -19.4 ps (5 endpoints). At FF: setup -0.6 ps (1 endpoint), hold -12.5 ps (11 endpoints, -0.9 ps across a lane boundary). ``shift``: setup passes, hold as in ``func``. Flat hold reads about 5 ps worse than sign-off on the lane views.
- ``scripts/slvt_share.tcl``: top 24.95% (17,178 of 68,840 cells), lane 7.17%, the unit 13.0%; passes.
- ``make ir-scaled`` at 1.25 times sign-off's workload power (269.82 mW: cells 37.68, six memories 41.30 and four lanes 190.84 mW, with the memories' estimates): the lane passes (VDD 0.36%, VSS 0.40% against 0.50%); the top fails with VDD 2.89% at ``u_lane2`` and VSS 3.06% at ``u_staging_ram3`` against 2.5%, and the two levels added give 3.25% and 3.46% against 3.0%. All are estimates. The maps are ``doc/images/ir_sju_vdd.png`` and ``ir_sju_vss.png``.

What was not run
----------------

Sign-off's rule deck ran on 240 of the die's 1,196 windows, as it draws them; the rest are not checked. No second ECO round was run on the final SPEF.

With the stale clocks row removed, ``signoff run signoff/mayfly_sju.toml --release --out build/signoff/mayfly_sju_release -j 11`` (40 minutes) gives SIGNOFF FAIL with 24 checks passed, clocks and the record check among them, and routing, IR, DRC, LVS, slack and electrical failed, the six items of the pending list, with the same figures as the recorded run.
