Run 09: top global route after the clock tree, and a first dirty route
======================================================================

The top of run 08 was routed globally with the flow's settings (``make sju-final SJU_THREADS=8``): fifteen congestion iterations, overflow allowed, then repair and an incremental reroute.

The router restarted its fifteen iterations once for every double-spaced clock root net that it found congested (``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs``), three rounds in 30 minutes, so the tree's non-default rules are now taken off before global routing. With them off, fifteen iterations ended with:

.. code-block:: text

   M2              892684        349910           39.20%             5 /  2 / 5702
   M3             1046980        422672           40.37%             2 /  6 / 14556
   M5              745910        257759           34.56%             2 /  5 / 5261
   Total          4563787       1597421           35.00%            25 / 21 / 36032
   timing 7_1_global_route.before_repair: setup WNS -645.4 ps, TNS -354574.0 ps, hold WNS -334.1 ps

The overflow is twice that of the same floorplan before its clock tree (16,096 with five iterations, run 06d). The clock tree, the feeds to the strips and lanes and 3,055 hold buffers added about 4,500 cells, mostly in the strips and the spine's south half, where run 06d already overflowed. The detours behind the setup and hold figures make repair at this stage pointless, and a clean detailed route is not in reach on this floorplan.

What follows
------------

To reach a routed and streamed database for a first full sign-off run, the top's route stage now runs three global-route iterations, skips repair, and stops detailed routing after one pass; its violations stand as the router and the sign-off command report them. Three iterations leave the same overflow with shorter detours:

.. code-block:: text

   Total          4563787       1551764           34.00%            27 / 26 / 36408
   timing 7_1_global_route.before_repair: setup WNS -186.4 ps, TNS -7905.2 ps, hold WNS -20.8 ps
 The floorplan needs more room where the overflow sits: the staging memories out of the spine's centre, or a wider spine with the strips' clock branches fed from the channel.
