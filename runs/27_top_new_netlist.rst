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
