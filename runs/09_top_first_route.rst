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

To reach a routed and streamed database for a first full sign-off run, the top's route stage now runs three global-route iterations, skips repair, and stops detailed routing after two passes (the router counts from 0); its violations stand as the router and the sign-off command report them. Three iterations leave the same overflow with shorter detours:

.. code-block:: text

   Total          4563787       1551764           34.00%            27 / 26 / 36408
   timing 7_1_global_route.before_repair: setup WNS -186.4 ps, TNS -7905.2 ps, hold WNS -20.8 ps
 The floorplan needs more room where the overflow sits: the staging memories out of the spine's centre, or a wider spine with the strips' clock branches fed from the channel.

First route and sign-off
------------------------

The first detailed pass left 195,283 violations and the second 83,692, in 42 minutes. The final database, extracted, reads setup -406.7 ps and hold -269.6 ps. ``signoff run signoff/mayfly_sju.toml -j 12 --record`` on it gave, among others:

.. code-block:: text

   fail setup/func/SS: -0.40675 ns (at least 0), u_ingress_a/beat_elements[358]$_DFFE_PP_/QN to u_dispatcher/u_feed_a/entry1[401]$_DFF_P_/D; 2098 of 14348 endpoints miss
   fail hold/func/SS: -0.22337 ns (at least 0), s_a_tdata[79] to u_ingress_a/beat_elements[63]$_DFFE_PP_/D; 1028 of 14342 endpoints miss
   fail slew/func/SS: 1571 pins over; worst clkbuf_block_far_0/A 0.9177 ns (at most 0.32)
   fail synth/test=workload: fails from ones: %Error: mayfly_packer.sv:156: Assertion failed
   error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

Passed: lock, placement, grid, design, equivalence, parasitics, corners, coverage, bench, macros and RTL. The rest is listed in ``signoff/pending``. The clock feeds to the strips (918 ps slew at the far buffer) and the crossing spans cross the lane columns unbuffered, which is where the floorplan has to give next.
