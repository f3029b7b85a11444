Run 27: the top on the mended RTL, with runs 21b, 23 and 25's flow
====================================================================

Two RTL faults were mended after run 22b: the operand feed read a beat's end at a signed index that falls outside ``limit[8:1]`` for the upper half of a beat, and an asynchronous fall of ``hresetn`` at a launch edge could split a request from its payload. The top was synthesised again (51,072 cells, against 50,558) and laid out from its floorplan with ``make THREADS=8`` on run 26's lane views, with the flow of commit ``e6f4a60``: port pins 0.15 um deep and a buffer at the clock port (run 21b), the test-enable chains at the tree stage and the route stage's slew repair at 20% and 10% margins (run 23), the setup repairs on estimates scaled by 1.3 (run 25), and an ECO stage of one round that routes the repaired top again in full.

Stages
------

.. code-block:: text

   2_floorplan: 14 s
   3_pdn: 131 s
   4_global_place: 55 s
   timing detail_place: setup WNS -23.8 ps, TNS -655.6 ps, hold WNS 0.0 ps
   5_detail_place: 479 s
   clock tree: clkbuf_port drives 19 loads from the port
   6_1_tree: 46 s
   timing 6_cts.before_repair: setup WNS -313.3 ps, TNS -95557.1 ps, hold WNS -78.8 ps
   timing 6_cts: setup WNS -111.3 ps, TNS -34269.7 ps, hold WNS -31.7 ps
   6_cts: 1476 s
   timing 7_1_global_route.before_repair: setup WNS -122.7 ps, TNS -58110.7 ps, hold WNS -29.8 ps
   [INFO RSZ-0034] Found 138 slew violations.
   [INFO RSZ-0038] Inserted 178 buffers in 97 nets.
   timing 7_1_global_route: setup WNS -157.6 ps, TNS -77578.1 ps, hold WNS -30.3 ps
   7_1_global_route: 459 s

The global route has no overflow (1,175,307 um of wire). The worst setup paths are the known ones: the transfer queues' read path into the lanes' ``in_a_valid`` (30 levels) and into the operand feeds' split clock-gate enables (44 levels). The tree's hold repair inserted 194 buffers and stopped with one endpoint left (``RSZ-0064``, ``u_dispatcher/u_queues_b/queue[1].u_queue/bank[0].entries[198]$_DFF_P_/SI`` at -33.2 ps), where runs 23 and 25 ended the tree with hold met. The global route's repair for slew made setup 35 ps worse (run 25: 91 ps better), on the same paths.

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``)
     - run 25 (old RTL, trial)
     - run 27
   * - setup after the tree
     - -88.4 ps
     - -111.3 ps
   * - hold after the tree
     - met
     - -31.7 ps (one endpoint at the repair's end)
   * - setup at global route, before and after its repair
     - -212.3 / -121.1 ps
     - -122.7 / -157.6 ps
   * - hold at global route
     - -8.3 ps
     - -30.3 ps
   * - slew violations found by the route stage's repair
     - 76
     - 138

Function of the new netlist
---------------------------

The flow's final stage was run by hand on the global-route database (its odb, DEF and netlist, without parasitics, in ``build/mayfly_sju/final``), so that sign-off's checks of the netlist could judge the mended RTL before the route. ``signoff run signoff/mayfly_sju.toml --only crossings,equiv,gatesim,structure,size -j 4`` gives SIGNOFF PARTIAL with all five checks passed: the netlist is equivalent to the RTL (with ``scan_en`` and ``scan_mode`` at 0), the crossings have their listed structure, with ``hresetn``'s entry taken on its reason (``listed with a reason, and not verified: other/hresetn``), and the 24 gate-level bench runs pass. Timing, routing, DRC and LVS were not judged on that database.

Floorplan
---------

The netlist's 514 more cells widened the spine by five sites at 52% utilization, so the die came to 450.74 x 250.29 um (112,815.7 um2), over the specification's 112,800 um2 (the locked goal ``die_area_um2``). The floorplan now narrows the spine until the die fits (commit ``7b50377``): 450.63 x 250.29 um (112,788 um2) at 52.0%. Run 27's own layout keeps the wider die, so its sign-off would fail that goal, and the next run starts from the new floorplan.

Detailed route
--------------

``make build/mayfly_sju/7_2_detail_route.odb THREADS=8`` reached zero violations in its 21st iteration (34,976 after the first, 11,054, 9,874, 1,758, 795, then 13 and 0), in 7,804 s with a peak of 29.0 GB, beside CI for 17 minutes and run 28 for 100. The routed wire is 1,061,816 um. The flow's final stage was then run by hand on the detailed route, with no ECO round (``build/mayfly_sju/final``, no stamp), and reads on its own extraction:

.. code-block:: text

   timing final: setup WNS -230.7 ps, TNS -126742.2 ps, hold WNS -25.1 ps

Run 17's detailed route read -231.3 ps on its extraction before its ECO. The ECO round, which repairs on these extracted wires and routes the top again, did not run in this pass, since it and sign-off take longer than the time left.

Interim sign-off of the detailed route
--------------------------------------

``signoff run signoff/mayfly_sju.toml --only slack,clocks,electrical,routing -j 6`` on that hand-made final database, not recorded, judges the route without its ECO round. Both timing groups fail only on their pending rows (OPEN):

.. code-block:: text

   fail setup/func/SS: -0.23068 ns, u_dispatcher/u_queues_a/queue[1].u_queue/read_turn$_SDFF_PN0_/QN to u_lane3/in_a_valid; 1811 of 27434 endpoints miss
   fail setup/func/TT: -0.003457 ns, m_r_tready to u_egress/g_data[5].u_slice/read_select[0]$_SDFFE_PN1P_/D; 2 of 27434 endpoints miss
   fail output_setup/func/SS: -0.10832 ns, u_egress/g_data[4].u_slice/read_select[0]$_SDFFE_PN1P_/QN to m_r_tdata[165]; 225 of 415 endpoints miss
   fail hold/func/SS: -0.012093 ns, ... bank[0].head[29]$_DFF_P_/QN to u_dispatcher/u_queues_a/queue[1].u_queue/count[2]$_SDFF_PN0_/SI; 6 endpoints miss
   fail hold/func/FF: -0.025472 ns, the same path; 112 of 27428 endpoints miss
   fail slew/func/SS: 283 pins over; worst u_merge/_6023_/A 0.5661 ns (at most 0.32)
   fail capacitance/func/SS: 5 pins over; worst u_dispatcher/u_queues_b/queue[1].u_queue/_3674_/Y 27.83 fF (at most 23.04)

Routing (6 of 6 items) and clocks (16 of 16, clock slew and port skew included) pass. The run gives SIGNOFF PARTIAL, with slack and electrical open. These are the figures that the ECO round starts from. Run 22b's sign-off, after its three rounds on the previous RTL, read -134.3 ps, -8.0 ps of output setup, -9.6 ps of hold at FF and 247 slew pins. Run 27 is not the next run's starting point, since its die is over the area goal.
