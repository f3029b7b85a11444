Run 28: the top on the floorplan held to the area goal, a trial to global route
================================================================================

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

Two sites less of spine move the placement enough that the tree before its repair reads 142 ps more of setup and 110 ps more of hold, and its hold repair inserts 25 times the buffers. The worst path is again the operand feeds' split clock-gate enables behind the transfer queues' read path (47 levels), now 68 ps worse, and the total slack 2.6 times. The spread between two placements this close says the queues' read path, not the placement, decides setup: the registered clock-gate enable and fewer levels on that path are the next changes. Run 28 was not routed.
