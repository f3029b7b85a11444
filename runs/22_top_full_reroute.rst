Run 22: round 3 repaired, and the whole top routed again from a fresh global route
===================================================================================

Run 22 takes run 19's third start of the ECO stage's round 3 (the repaired database ``7_3_eco_repair.odb``, md5 ``b01db841``, made from run 18's routed top by the round's committed repair) and routes it again with a change to the round's route step (commit ``123e0a9``): every net loses its wire and the top is routed from a fresh global route. Every stage before round 3 is run 17's and run 18's. The route and the final stage ran on eight threads, with the stage's committed steps and environment (``scripts/eco_route.sh``, ``flow/mayfly_sju/route.tcl``), by hand, since rounds 1 and 2 and the repair already stood.

Diagnosis
---------

Run 19's three starts of round 3 routed the repaired top incrementally, with 1,218 to 15,957 nets stripped, for about 12 hours in all, and none reached zero: the first start held 23 violations after 41 iterations, and the third stopped twice on DRT-1231 at pins that the repair had not touched (``u_dispatcher/u_feed_b/entry\[1099\]$_DFF_P_/D``, ``u_lane2/scan_out[7]``), each time throwing the attempt away. Run 17's full detailed route of the same top reached zero violations in 7,447 s. The incremental global route of the repair also allowed congestion, and run 18's worst setup path at sign-off ran through one of its detours (``u_merge/net10221``, 82.2 fF for pins 86 um apart).

Change
------

From round 3 on, the route step destroys every net's wire (run 22: clock nets too), takes the tree's non-default rules off as the route stage does, and runs a global route with the route stage's layer adjustments, 30 congestion iterations and no congestion allowed, then the detailed route to zero violations (``flow/mayfly_sju/eco.tcl``, ``eco_route_all``).

Route
-----

.. code-block:: text

   eco: 70661 nets lose their wires for a full route
   [INFO GRT-0102] Start extra iteration 21/30
   Total          6045676       1867752           30.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1217848 um
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   iteration 0: 38,086 violations   3: 1,937   5: 620   10: 355   15: 270   20: 18   25: 2   32: 0
   [INFO DRT-0267] cpu time = 09:38:14, elapsed time = 01:30:26, memory = 24902.89 (MB), peak = 29967.35 (MB)
   Total wire length = 1081432 um.
   7_3_eco_route attempt 1: 6240 s
   7_3_eco_route: no violation left in build/mayfly_sju/reports/7_3_eco.drc.rpt

The global route ended with no overflow after 21 extra iterations (run 17's: 10); the detailed route reached zero violations in its 33rd iteration, 6,240 s for the step with a peak of 30.0 GB, with no DRT-1231. The routed wire is 1,081,432 um (run 17's detailed route: 1,067,495 um) and 876,313 vias (843,494).

Final database and sign-off
---------------------------

The final stage (171 s) and the GDS merge (22 s) ran as the flow's ``8_final`` and ``8_gds`` steps. The flow's final report at SS: setup -140.8 ps (TNS -14,820.6 ps), against run 18's -184.0 ps (TNS -29,451.6 ps). ``signoff run signoff/mayfly_sju.toml --record -j 13`` (32 minutes) gives SIGNOFF FAIL: 25 checks pass; clocks fails; IR, slack and electrical stay open on their pending rows.

.. code-block:: text

   fail setup/func/SS: -0.14076 ns (at least 0), u_dispatcher/u_queues_a/queue[1].u_queue/read_turn$_SDFF_PN0_/QN to u_lane3/in_a_data[10]; 568 of 27432 endpoints miss, by 14.72 ns in all
   fail output_setup/func/SS: -0.011183 ns (at least 0), u_egress/g_data[4].u_slice/read_select[0]$_SDFFE_PN1P_/QN to m_r_tdata[198]; 4 of 415 endpoints miss
   fail hold/func/SS: -0.013885 ns (at least 0), scan_in[36] to u_dispatcher/u_queues_b/queue[0].u_queue/bank[1].entries[454]$_DFF_P_/SI; 4 of 27426 endpoints miss
   fail hold/func/FF: -0.021578 ns (at least 0), u_dispatcher/segment_number[1]$_DFFE_PP_/QN to u_dispatcher/u_queues_b/queue[0].u_queue/bank[0].entries[1]$_DFF_P_/D; 121 of 27426 endpoints miss, by 0.5393 ns in all
   fail slew/func/SS: 194 pins over; worst crossing_launch_1124/A 0.6672 ns (at most 0.32), u_merge/_4652_/B1 0.6396 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_dispatcher/u_queues_b/queue[1].u_queue/_3813_/Y 25.76 fF (at most 23.04)
   fail drop/VDD: 2.306 % (at most 2), 14.5 mV at u_lane2 (350.514, 181.713)
   fail drop/VSS: 2.4625 % (at most 2), 15.5 mV at u_staging_ram3/u_macro (231.466, 230.832)
   fail slew/func/TT: 97.39 ps (at most 60), u_merge/result_data[296]$_DFF_P_/CLK; 10 of 12498 pins over

.. list-table::
   :header-rows: 1

   * - figure at sign-off
     - run 18
     - run 22
   * - setup at SS
     - -184.0 ps, 720 endpoints, 29.65 ns in all
     - -140.8 ps, 568 endpoints, 14.72 ns in all
   * - setup at TT / FF
     - -47.1 ps / +31.1 ps
     - +31.8 ps / +76.1 ps
   * - output setup at SS
     - -3.5 ps, 1 endpoint
     - -11.2 ps, 4 endpoints
   * - hold at SS / TT / FF
     - -11.9 / -7.8 / -6.7 ps (3, 2, 2 endpoints)
     - -13.9 / -11.6 / -21.6 ps (4, 4, 121 endpoints)
   * - clock slew at TT
     - 58.4 ps, met
     - 97.4 ps on 10 pins, against 60 ps
   * - port skew at SS / TT / FF
     - 38.1 / 28.3 / 30.7 ps
     - 38.4 / 39.9 / 42.8 ps (limit 44.4)
   * - slew pins at SS / TT / FF, load pins at SS
     - 168 / 105 / 108, 1
     - 194 / 57 / 24, 1
   * - IR, VDD and VSS (estimates)
     - 2.31%, 2.46%
     - 2.31%, 2.46%

Reading
-------

- Setup. The repair's sizing holds on the new wires: the worst falls by 43 ps, the total by half, and TT now meets. The worst path (-140.8 ps) stands alone (the next, -91.6 ps, is a transfer queue's entry): an ``AO21x1`` in the operand queue drives 39.5 fF into ``u_lane3/in_a_data[10]``, with 578 ps of slew at the lane's pin and 136.7 ps on the wire. It is a slew miss that the repair, on the old wires, did not see.
- Slew. The clock-gate test enables are gone from the list, as the chains meant; the 194 pins are other nets whose new routes are longer than the extracted wires on which the round repaired them with a 20% margin, the worst on crossing buffers' inputs (``crossing_launch_1124/A``, 667 ps) and on the merge's nets.
- Clocks and hold. The clock nets were routed again too. One leaf net of 12 result registers in the merge (``clknet_1_1__leaf_u_merge\/result_clock_split_8``, 7.4 x 19.4 um, driven by a BUFx12) now reads 97.4 ps of slew at TT, where the tree and run 18 met 60 ps, and the port skew at FF rises from 30.7 to 42.8 ps. Hold at FF falls from 2 to 121 endpoints (-21.6 ps inside the transfer queues): the tree's hold repair was made on the old clock wires. The clock nets must keep their wires.
- Run 18's figures still stand for the release: run 22 is better on setup and worse on clocks, hold and slew, and clocks, which run 18 passes, fails here.

Run 22b: the clock nets keep their wires
----------------------------------------

Run 22b repeats the route step from the same repaired database (md5 ``b01db841``) with the clock nets' wires kept (commits ``f2de98f`` and ``89920a3``): 67,555 nets lose their wires and the 3,120 clock nets keep theirs. The first start's global route, with 30 extra iterations, stopped with 16 of overflow (GRT-0116), since the kept clock wires obstruct the grid where every net had been free in run 22; with 60 allowed it converged after 37.

.. code-block:: text

   eco: 67555 nets lose their wires for a full route; the clock nets keep theirs
   Total          5965283       1820680           30.52%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:16:08
   iteration 0: 40,382 violations   2: 6,211   5: 521   10: 386   15: 274   20: 29   22: 1   27: 0
   [INFO DRT-0267] cpu time = 09:33:04, elapsed time = 01:24:48, memory = 25822.14 (MB), peak = 30628.50 (MB)
   Total wire length = 1083536 um.
   7_3_eco_route attempt 1: 6395 s
   timing final: setup WNS -134.3 ps, TNS -16441.3 ps, hold WNS -15.3 ps

The detailed route reached zero violations in its 28th iteration, 6,395 s for the step on eight threads (with CI sharing the machine for 12 minutes), peak 30.6 GB, no DRT-1231. ``signoff run signoff/mayfly_sju.toml --record -j 10`` (35 minutes) gives SIGNOFF OPEN: 26 checks pass, clocks among them, and IR, slack and electrical are open on their pending rows.

.. code-block:: text

   fail setup/func/SS: -0.1343 ns (at least 0), u_lane0/out_valid to u_merge/u_gate_input/u_icg_split_9/ENA; 573 of 27432 endpoints miss, by 16.53 ns in all
   fail output_setup/func/SS: -0.00798 ns (at least 0), u_egress/g_data[2].u_slice/read_select[0]$_SDFFE_PN1P_/QN to m_r_tdata[116]; 2 of 415 endpoints miss
   fail hold/func/SS: -0.006505 ns (at least 0), m_r_tready to u_egress/g_data[1].u_slice/read_select[0]$_SDFFE_PN1P_/D; 4 of 27426 endpoints miss
   fail hold/func/TT: -0.001825 ns (at least 0), scan_in[36] to u_dispatcher/u_queues_b/queue[0].u_queue/bank[1].entries[454]$_DFF_P_/SI; 4 of 27426 endpoints miss
   fail hold/func/FF: -0.009614 ns (at least 0), u_dispatcher/segment_number[1]$_DFFE_PP_/QN to u_dispatcher/u_queues_b/queue[0].u_queue/bank[0].entries[1]$_DFF_P_/D; 12 of 27426 endpoints miss
   fail slew/func/SS: 247 pins over; worst crossing_launch_1136/A 0.6811 ns (at most 0.32), u_merge/_4657_/B1 0.6756 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_dispatcher/u_queues_b/queue[0].u_queue/_3716_/Y 24.52 fF (at most 23.04)
   pass slew/func/TT: 56.226 ps (at most 60), u_merge/result_data[296]$_DFF_P_/CLK; 0 of 12498 pins over
   pass port_skew/func/SS/core_clk: 0.035878 ns (at most 0.044445); TT 0.026441 ns; FF 0.029964 ns

.. list-table::
   :header-rows: 1

   * - figure at sign-off
     - run 18
     - run 22
     - run 22b
   * - verdict of ``--record``
     - FAIL, 23 passed (routing, LVS and DRC on pending rows since removed)
     - FAIL, 25 passed, clocks fails
     - OPEN, 26 passed
   * - setup at SS
     - -184.0 ps, 720 endpoints, 29.65 ns in all
     - -140.8 ps, 568, 14.72 ns
     - -134.3 ps, 573, 16.53 ns
   * - setup at TT / FF
     - -47.1 / +31.1 ps
     - +31.8 / +76.1 ps
     - +35.7 / +76.9 ps
   * - output setup at SS
     - -3.5 ps, 1 endpoint
     - -11.2 ps, 4
     - -8.0 ps, 2
   * - hold at SS / TT / FF
     - -11.9 / -7.8 / -6.7 ps (3, 2, 2 endpoints)
     - -13.9 / -11.6 / -21.6 ps (4, 4, 121)
     - -6.5 / -1.8 / -9.6 ps (4, 4, 12)
   * - clock slew at TT
     - 58.4 ps
     - 97.4 ps
     - 56.2 ps
   * - port skew at SS / TT / FF
     - 38.1 / 28.3 / 30.7 ps
     - 38.4 / 39.9 / 42.8 ps
     - 35.9 / 26.4 / 30.0 ps
   * - slew pins at SS / TT / FF
     - 168 / 105 / 108
     - 194 / 57 / 24
     - 247 / 86 / 56

With its clock wires kept, the top passes clocks again, with a lower skew than run 18, and its hold misses are the smallest yet at SS and TT. Setup is the best at sign-off so far: -134.3 ps at SS on the input gate's enables of the merge (``u_lane0/out_valid`` into ``u_merge/u_gate_input/u_icg_split_9/ENA``), met at TT and FF. The slew misses rise to 247 pins at SS, the worst on crossing buffers' inputs and the merge's nets, whose new routes are longer than the extracted wires on which the round sized them: routing every signal net again after a repair on the old wires trades setup for slew. ``make scan-shift`` passes all 48 chains (32,172 flops) and ``make bist-gates`` all 42 macros on run 22b's final netlists. ``make flat-timing`` on its final netlists and sign-off's parasitics fails all four runs, as on run 18: ``func`` at SS setup -154.8 ps (1,106 endpoints, the worst across a lane boundary into a lane; run 18: -223.9 ps) and hold -11.2 ps (8 endpoints; run 18: -19.4 ps); at FF setup met (+84.2 ps) and hold -9.6 ps (24 endpoints, -2.7 ps across a lane boundary; run 18: -13.8 ps); ``shift`` as ``func`` for hold, setup met. ``make ir-scaled`` reads the top's drop as on run 18's same grid (VDD 2.89%, and lane and top added 3.25% and 3.46%, estimates).

``signoff run signoff/mayfly_sju.toml --release -j 8`` on run 22b (37 minutes) gives SIGNOFF FAIL with 27 checks passed, the record check among them (22 of 22 figures), and IR, slack and electrical failing, the items of the pending list, as run 18's release did.

Run 18 stays the release's top: its hand-off package and pictures were made from it, and they are not yet made from run 22b. Run 22b is the top's best sign-off record; the next release takes it, or a full run with runs 21b, 23 and 25's changes, once its own checks and views are made.
