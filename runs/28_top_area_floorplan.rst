Run 28: the top on the floorplan held to the area goal
======================================================

Run 28 is run 27's netlist on the floorplan of commit ``7b50377``, whose spine gives up sites until the die fits the specification's 112,800 um2: two sites narrower than run 27's (60.91 um), a die of 450.63 x 250.29 um (112,788 um2) at 52.0%. It ran the committed flow with ``make THREADS=8`` in a worktree of its own, beside run 27's detailed route, from synthesis to global route.

.. code-block:: text

   timing detail_place: setup WNS -10.5 ps, TNS -46.8 ps, hold WNS 0.0 ps
   timing 6_cts.before_repair: setup WNS -455.4 ps, TNS -226889.4 ps, hold WNS -188.8 ps
   [INFO RSZ-0032] Inserted 4785 hold buffers.
   timing 6_cts: setup WNS -189.9 ps, TNS -117643.9 ps, hold WNS 0.0 ps
   timing 7_1_global_route.before_repair: setup WNS -228.9 ps, TNS -247658.5 ps, hold WNS -49.4 ps
   [INFO RSZ-0034] Found 131 slew violations.
   timing 7_1_global_route: setup WNS -225.6 ps, TNS -199132.5 ps, hold WNS -8.2 ps

Stage times: detailed placement 740 s, tree 71 s, balance and repair 2,147 s, global route 549 s (beside run 27's router). The global route has no overflow (1,183,689 um of wire).

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``)
     - run 27 (die 112,815.7 um2)
     - run 28 (die 112,788 um2)
   * - hold buffers at the tree
     - 194
     - 4,785
   * - setup and hold after the tree
     - -111.3 ps, -31.7 ps
     - -189.9 ps, met
   * - setup at global route, TNS
     - -157.6 ps, -77,578 ps
     - -225.6 ps, -199,133 ps
   * - hold at global route
     - -30.3 ps
     - -8.2 ps

Two sites less of spine move the placement enough that the tree before its repair reads 142 ps more of setup and 110 ps more of hold, and its hold repair inserts 25 times the buffers. The worst path is again the operand feeds' split clock-gate enables behind the transfer queues' read path (47 levels), now 68 ps worse, and the total slack 2.6 times. The spread between two placements this close says the queues' read path, not the placement, decides setup: the registered clock-gate enable and fewer levels on that path are the next changes.

Detailed route
--------------

Run 28's global-route database was moved into the main build folder, whose flow at commit ``8a992fa`` has the same content as the worktree's for every stage input (the stage hashes were compared and did not change), and ``make sju-final THREADS=8`` continued from it. The detailed route reached zero violations in its 22nd iteration (36,601 after the first, 11,399, 9,522, 1,725, 775, then 98, 27 and 0) in 7,263 s, with a peak of 29.1 GB. The routed wire is 1,062,891 um.

ECO round
---------

The ECO round's repair step stopped at ``eco.tcl`` line 430 with ``invalid command name "NULL"``: the tree stage's chain buffer nearest the driver of a test-enable net can lie beyond the 30 um span, so the ECO found the same nets again and created its chain buffers under the tree stage's names, for which ``dbInst_create`` returns NULL. Commit ``8afd902`` gives the ECO's buffers the prefix ``eco_``. The repair step was then run by hand (``STEP=repair``, four threads) on the extracted detailed route:

.. code-block:: text

   timing 7_3_eco.before_repair: setup WNS -247.2 ps, TNS -246114.0 ps, hold WNS -6.1 ps
   [INFO RSZ-0034] Found 504 slew violations.
   [INFO RSZ-0038] Inserted 352 buffers in 419 nets.
   final | ... | -177.900 | -239025.8 | ... | u_dispatcher/u_feed_b/slot[1].u_gate/u_icg_split_29/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 247 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 1171 cells new, resized or moved
   eco: 2553 nets routed again

The -177.9 ps is the repairer's own figure, with no parasitics on the 2,553 changed nets until they are routed, so it is an estimate. The round's route (every signal net again from a fresh global route, about two hours) was not run in this pass, so no final database of run 28 comes from the flow.

Interim sign-off of the detailed route
--------------------------------------

The flow's final stage was run by hand on the detailed route with no ECO round, as for run 27 (``build/mayfly_sju/final``, with no ``final.hash``): ``timing final: setup WNS -247.2 ps, TNS -246114.0 ps, hold WNS -6.2 ps``. ``signoff run signoff/mayfly_sju.toml -j 10 --out build/signoff/mayfly_sju_run28``, every check and not recorded, gives SIGNOFF FAIL on the first GDS: 23 checks pass; drc, lvs, clocks and record fail; ir, slack and electrical are open on their pending rows.

.. code-block:: text

   fail setup/func/SS: -0.24722 ns, u_dispatcher/u_jobs/read_pointer[1]$_SDFFE_PN0P_/QN to u_dispatcher/u_feed_b/slot[1].u_gate/u_icg_split_29/ENA; 3167 of 27434 endpoints miss
   fail output_setup/func/SS: -0.062135 ns, u_egress/g_data[3].u_slice/read_select[1]$_SDFFE_PN0P_/QN to m_r_tdata[150]; 140 of 415 endpoints miss
   fail hold/func/SS: -0.004835 ns, u_descriptor_ram/u_macro/rd_out[25] to u_dispatcher/u_jobs/entries[53]$_DFFE_PP_/D; 30 endpoints miss
   fail hold/func/FF: -0.006078 ns, ...queue[0].u_queue/bank[0].read_pointer[0]$_SDFFE_PN0P_/QN to ...queue[1].u_queue/bank[1].head[0]$_DFF_P_/SI; 9 endpoints miss
   fail hold/shift/SS: -0.035978 ns, core_rst_n to u_reset_sync/u_sync/meta$_DFF_P_/D; 31 endpoints miss
   fail slew/func/SS: 366 pins over; worst u_merge/_4770_/B1 0.5545 ns (at most 0.32); 47 at TT, 37 at FF
   fail capacitance/func/SS: 1 pin over; u_dispatcher/u_queues_b/queue[1].u_queue/_3716_/Y 25.37 fF (at most 23.04)
   fail port_skew/func/SS/core_clk: 0.086475 ns (at most 0.044445), u_descriptor_ram/valid[60]$_SDFFE_PP0P_/CLK; 1 of 1651 port registers over (TT: 52.8 ps)
   fail drop/VDD: 2.2556 % (at most 2), 14.2 mV at u_lane2
   fail drop/VSS: 2.436 % (at most 2), 15.3 mV at u_staging_ram3/u_macro

Setup is met at TT (+35.2 ps) and FF, and in the shift mode. Routing (6 of 6), parasitics, equivalence, crossings, structure, size, grid, placement, design, corners, macros, the 16 bench items, the 24 gate-level runs, coverage, power, rtl, sdc, exceptions, constrained and mutants (2 of 2: 100% of all and 90% of the control mutants) pass. Clock slew is 38.7 ps. The record check fails because the figures differ from run 22b's recorded row, which is expected of a new netlist and layout. The die is 450.63 x 250.29 um (112,788 um2).

The one port register over the skew limit, ``u_descriptor_ram/valid[60]``, sits 86.5 ps later than the mean of the 1,651 port registers at SS; the ECO round keeps the clock nets' wires, so it needs a change at the tree stage.

The GDS: a via of the top merged with a lane's
----------------------------------------------

drc and lvs both failed on ``gds/cells``: mayfly_lane is not drawn as in its library, and drc read 9,459 markers on M4 and M5 in the top (``M4.W.3`` 7,930, ``M4.S.1`` 1,299, ``M5.AUX.3`` 126, ``M4.AUX.3`` 104). The top's DEF and the lane's DEF both define a via named ``VIA45_1_2_58_58``, with an M4 enclosure of 108 x 96 nm at the top and 104 x 24 nm (and a wider M5 plate) in the lane. KLayout's ``def2stream`` makes one cell ``VIA_VIA45_1_2_58_58`` for the top's via and merges the lane's GDS into the same layout by cell name, so the cell held both drawings, in the lane and at the top. The top's GDS stage now renames the top's own vias before streaming (``scripts/prefix_def_vias.py``, 25 vias, 151,914 references). In the GDS streamed again from the renamed DEF, the lane's cells match the lane's GDS in every bounding box; the remaining differences in shape counts are shapes present twice, from the platform's and the lane's copies of the same cells. ``signoff run signoff/mayfly_sju.toml --only drc,lvs -j 8 --out build/signoff/mayfly_sju_run28_drc`` on that GDS gives SIGNOFF PARTIAL with both passed: lvs 7 of 7 (the lane traced to its pins), drc 3 of 3 on 240 of the die's 1,196 windows, with 343,456 markers in 17 rules that stock blocks break too and that are not judged.

Own checks on the interim database
----------------------------------

``make flat-timing SIGNOFF_SJU_OUT=build/signoff/mayfly_sju_run28 SIGNOFF_LANE_OUT=build/signoff/mayfly_lane`` (run 26's lane sign-off) fails all four runs, on the top's paths:

.. code-block:: text

   func-SS  setup WNS -292.6 ps (4,847 endpoints); hold -4.8 ps; hold ending in a lane +24.2 ps
   func-FF  setup met; hold -8.0 ps (16 endpoints); across a lane boundary +0.3 ps, ending in a lane +8.0 ps
   shift-SS setup met; hold -46.5 ps (32 endpoints)
   shift-FF setup met; hold -11.0 ps (17 endpoints); ending in a lane +8.0 ps

Hold inside the lanes reads +8.0 ps at FF in the flat hierarchy, so the lane's ECO at the 8 ps margin (run 26) holds there. The misses are the top's own paths, which the ECO round's hold repair has not yet reached.

``make scan-shift bist-gates`` on the interim final netlist and run 26's lane netlist: both pass (``SCAN SHIFT PASS: 48 chains``, ``BIST GATES PASS: 42 macros``), in 11 min 9 s.

The picture of the hand-made final database, ``doc/images/mayfly_sju_run28_detail_route.png``, was made by ``openroad -threads 1 -python -no_splash -exit scripts/layout_picture.py build/mayfly_sju/final/mayfly_sju.odb --width 900 --out doc/images/mayfly_sju_run28_detail_route.png``.
