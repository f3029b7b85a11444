Run 06: top congestion, corridors and band crossings
====================================================

Run 05b placed the top but did not route: a global route with five congestion iterations ended with a total overflow of 206,996. Each step below was placed from synthesis on the lane views of run 04 (``make sju-place``, four threads) and routed globally with five iterations (``flow/mayfly_sju/congestion.tcl``, ``ITERATIONS=5``), so that the totals compare. The overflow of a five-iteration route is not that of the flow's own global route, which runs thirty.

Diagnosis
---------

The congestion report and the heat map showed three causes.

* Over a lane only M7 is free, and it is vertical. Nets from the west strip to the spine ran straight across the lane at their own height, because ``repair_design`` had placed a repeater pair at that height on both sides of the column (``wire2698`` at 204.1, 170.2 um and ``wire2699`` at 6.1, 171.9 um). The router then found no detour within its search box and left the overflow on the lane.
* The west strip and the spine had too little vertical width. The operand B crossings climbed the 8 um strip to the dispatcher in the north half of the spine, and the spine carried the wiring to 3,024 lane pins beside its memories.
* The staging memories in the spine's centre block M2 to M4, so that only M6 crosses the spine beside them.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net2654
       comment: capacity:0 usage:1 overflow:1
       bbox = (110.5800, 124.2600) - (111.1500, 124.8300) on Layer -

Fixes
-----

* Routing corridors with hard placement blockages: 9 um on either side of the spine along the lanes' pin edges, and 8 um between the west strip and its lanes. They are left out of the top's placement area.
* North and south margins of 12 um in place of 7.
* Every net that crosses a lane column gets a buffer on either side of the column at the height of a margin or the channel, chosen by the climb that it saves and filled to 30 nets a micron of band height (``buffer_crossings`` in ``flow/lib/top_floorplan.tcl``). The span between the two buffers is left to the router, so that no repeater is placed over a lane.
* The spine's memories start at the die's bottom edge, with 10 um between their rows for M2 and M4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - die (um)
     - overflow, five iterations
     - setup WNS at detailed placement
   * - run 05b
     - 404.30 x 232.47
     - 206,996
     - -4.1 ps
   * - 06a: spine corridors 8 um, west corridor 6 um, margins 10 um
     - 426.44 x 238.41
     - 89,833
     - -3.9 ps
   * - 06b: and band buffers on 1,184 crossing nets
     - 426.44 x 238.41
     - 43,028
     - -11.6 ps
   * - 06c: and memory rows 6 um apart from the die's edge, spine corridors 9 um
     - 428.38 x 238.41
     - 30,997
     -
   * - 06d: and margins 12 um, west corridor 8 um
     - 430.38 x 242.46
     - 16,096
     - -12.9 ps

In 06d the west column carries 116 crossings in its south margin, 356 in the channel and 358 in the north margin, and the east column 38, 311 and 5. What overflow remains is in the spine's south half, horizontal over the staging memories at 48 to 114 um and vertical at their top.

Unchecked
---------

All timing is on the placed lane views of run 04 and the typical-only SRAM views, and is an estimate. The floorplan's utilization fell from 51.3% to 49.2% because the taller die makes the port strips larger, and the spine stays at the 35.10 um that its memories need.
