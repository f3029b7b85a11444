MAYFLY-SJU power grid
=====================

MAYFLY-SJU has one supply, ``VDD`` and ``VSS`` at 0.63 V at the slow corner, fed from a bump array over the whole unit. The top owns the M8 and M9 straps and the bumps. Each lane has a grid of its own that stops at M6, and the top reaches its M6 straps through M7. Figures below are read from the routed DEFs of top run 12 and lane run 10, and from the flow scripts of both levels (``flow/mayfly_lane/pdn.tcl``, ``flow/mayfly_sju/pdn.tcl`` and ``flow/mayfly_sju/setup.tcl``).

Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width
     - pitch per rail
     - extent
   * - lane
     - M1, M2 rails
     - horizontal
     - 0.018 um
     - 0.54 um (rails alternate every 0.27 um row)
     - every standard cell row
   * - lane
     - M5 straps
     - vertical
     - 0.12 um, 0.072 um from the other rail
     - 2.7 um
     - over the lane's core
   * - lane
     - M6 straps, the lane's supply pins
     - horizontal
     - 0.288 um, 0.096 um from the other rail
     - 5.4 um (19 a rail)
     - 1.08 to 176.69 um across the lane
   * - top
     - M1, M2 rails
     - horizontal
     - 0.018 um
     - 0.54 um
     - every row of the spine and the port strips
   * - top
     - M5 straps
     - vertical
     - 0.12 um
     - 2.7 um
     - spine, port strips, corridors, margins and channel
   * - top
     - M7 straps
     - vertical
     - 0.544 um, 0.956 um from the other rail
     - 3.0 um (59 a rail over each lane)
     - over the lanes only, elsewhere M7 is left to signals
   * - top
     - M8 straps
     - horizontal
     - 2.0 um, 1.0 um from the other rail
     - 6.0 um (41 a rail)
     - the whole die
   * - top
     - M9 straps, the unit's supply pins
     - vertical
     - 2.0 um, 1.0 um from the other rail
     - 6.0 um (75 for ``VDD``, 74 for ``VSS``)
     - the whole die

M8 and M9 take the widest strap that keeps the deck's 1 um spacing between wide wires at 6 um a rail, because their drop sets the top's share. The first ``VDD`` strap on M9 lies at x = 2.5 to 4.5 um and the first ``VSS`` strap at 5.5 to 7.5 um. On M8 the first ``VDD`` strap is centred at y = 3.77 um and the first ``VSS`` strap at 6.77 um.

Via stacks
----------

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - via arrays
   * - lane
     - M1 rail
     - M2 rail
     - one row of V1 cuts along each rail overlap
   * - lane
     - M2 rail
     - M5 strap
     - V2 1 x 3, V3 1 x 2, V4 1 x 2 at each crossing, with M3 and M4 pads
   * - lane
     - M5 strap
     - M6 strap
     - V5 1 x 2 (``M6_M5widePWR1p152``)
   * - lane
     - memory supply pins (M4)
     - M5 strap
     - V4 1 x 2 at each crossing inside the memory's halo
   * - top
     - M1 rail
     - M2 rail
     - as in the lane
   * - top
     - M2 rail
     - M5 strap
     - as in the lane
   * - top
     - M5 strap
     - M8 strap
     - V5 25 x 1, V6 25 x 1 and V7 26 x 1 at a 78 nm cut pitch, with M6 and M7 pads (2,227 stacks a rail)
   * - top
     - lane M6 strap
     - top M7 strap
     - V6 4 x 7 at a 78 nm cut pitch at each crossing (4,484 arrays on ``VDD``, 4,408 on ``VSS``)
   * - top
     - M7 strap
     - M8 strap
     - V7 26 x 7 (4,130 on ``VDD``, 4,200 on ``VSS``)
   * - top
     - M8 strap
     - M9 strap
     - V8 17 x 18 at a 114 nm cut pitch (3,075 on ``VDD``, 3,034 on ``VSS``)
   * - top
     - memory supply pins (M4)
     - M5 strap
     - as in the lane

The flow of this commit changes three rows of the table, which describes run 12: the M5 straps are 0.216 um wide (run 13); the M5-to-M8 stacks split their M6 into a 54 nm pad for each cut (run 13), one column of eight cuts centred under the M8 strap, not 25, so that M6 keeps 19 of the strap's 31 tracks at each M5 strap (run 17); and the M7 straps over the lanes stand 2.0 um apart, 0.456 um from the other rail, about 89 a rail over each lane (run 14), against run 13's early VSS peak at the lanes' centres. The M5-to-M8 stacks in the table are those of run 12, whose 2 um M6 pads under the M8 straps break the deck's 640 nm width limit on M6. The M6 to M7 arrays keep a 78 nm cut pitch, because the default arrays place V6 cuts 34 nm apart where the deck wants 45 nm. The M8 to M9 arrays keep 114 nm for the same reason.

Where the lane meets the top
----------------------------

A lane's M6 straps are its supply pins (``PIN VDD`` and ``PIN VSS`` on M6 in ``mayfly_lane.lef``). Over each lane the top runs vertical M7 straps at 3.0 um a rail, which cross every M6 strap of the lane and drop onto it with a V6 array, and rise to every M8 strap with a V7 array. The east lanes are mirrored about the vertical axis (FN), which leaves their horizontal M6 straps at the same heights, so the same M7 grid serves both columns. Outside the lanes M7 carries signals only, and the spine and port strips are fed from M8 through M5.

Bumps and IR sources
--------------------

``VDD`` and ``VSS`` bumps alternate on a square array of 50 um pitch, centred on the die and holding as many 16 um pads as fit inside it. On the 450.522 x 250.29 um die this gives 9 columns and 5 rows, 45 bumps (23 ``VDD``, 22 ``VSS``). The south-west bump is centred at (25.261, 25.145) um from the die's lower left corner, and a bump carries ``VDD`` where the sum of its column and row indices (from 0 at the south-west bump) is even. Each pad covers two or three M9 straps of its rail.

The IR sources are a point on every M9 strap of a rail under each of that rail's pads, 69 points for ``VDD`` and 66 for ``VSS``. ``make sju-power-sources`` generates them from the grid into ``flow/mayfly_sju/power_sources.toml``, which sign-off and the project's own IR scripts read. The lane is analysed alone with its M6 strap pins as sources.

What the accelerator connects
-----------------------------

The accelerator's top places its bump pads over the unit's bump sites above and connects each pad to the M9 straps of its rail under it, ``VDD`` and ``VSS`` alternating as above. The unit's M9 straps are its only supply connection. The M1, M2 and M8 shapes that the abstract also lists under ``VDD`` and ``VSS`` are inside the unit and need no connection. M8 and M9 over the unit carry the unit's power only, so the accelerator routes no signal across the unit below the pad layer.

Grid variants
-------------

The grid above misses the top's share of 2.0% at the workload's power. Run 20 rebuilt it on run 18's routed top with ``scripts/grid_variant.tcl`` and measured each variant's drop (estimates, ``runs/20_grid_variants.rst``). More cuts help only in the stacks over the memories, and the denser M5 is the larger lever: M5 straps at 0.9 um pitch with 25-cut stacks over the memories bring the spine under the share (early script 1.60% and 1.97%). Under the workload's power the lanes then set both rails at about 2.3%, and M7 straps over the lanes at 1.5 um pitch take them to 2.08% and 2.10%, still over 2.0%. The lanes' feed needs a further step, and the denser M5 closes about 945 of the spine's 1,475 M5 tracks, against about 315 now. Run 21 then routed c5 globally on a full run's tree-stage database (``runs/21_top_next_trial.rst``): 46,020 of overflow after 30 extra iterations, mostly on M3, since the M5 straps at a third of the pitch triple the M2-to-M5 stacks on every rail. Variant c6, with M5 at 1.35 um, left 666 and reads the same drop under the workload's power as c5. No variant has been routed in detail or checked with the deck.

IR maps
-------

Static drop of both rails at 1.25 times the power of the peak workload. Every figure is an estimate, because the memories count at the specification's power estimates (256x32 1.0 mW, 64x256 3.0 mW, 128x64 of either kind 1.2 mW).

.. figure:: images/ir_lane_vdd.png

   ``VDD`` drop of the lane, from ``make ir-scaled`` on the sign-off ``ir`` run of lane run 10 at 1.25 times its workload power (47.71 mW, ``u_lane0`` joining a dense segment). Worst 2.27 mV (0.36%) against the lane's 0.5%. An estimate on the SRAM power figures.

.. figure:: images/ir_lane_vss.png

   ``VSS`` drop of the lane, from the same run. Worst 2.53 mV (0.40%) against 0.5%.

.. figure:: images/ir_sju_vdd.png

   ``VDD`` drop of the top, from ``make ir-scaled`` on the final database of top run 18 at 1.25 times sign-off's workload power (269.93 mW: the top's cells 37.79 mW, its six memories 41.30 mW at their estimates, the four lanes 190.84 mW). Worst 18.24 mV (2.89%) at the centre of ``u_lane2``, where the lane's current enters the top's grid, against the top's 2.5%. An estimate. The dots mark the ``VDD`` sources.

.. figure:: images/ir_sju_vss.png

   ``VSS`` drop of the top, from the same run. Worst 19.28 mV (3.06%) at the north staging memories (``u_staging_ram3``), against 2.5%.

``make ir-maps`` draws the four pictures with ``scripts/ir_map.py`` from the node voltages of the sign-off run of the lane (``build/signoff/mayfly_lane/ir``) and of ``make ir-scaled`` at the top (``build/own_checks/ir_scaled/sju``). 
