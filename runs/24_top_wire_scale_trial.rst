Run 24: placement estimates of signal wires scaled toward the global route, a trial to global route
====================================================================================================

Run 24 follows run 23's finding that the placement estimates read the spine's short nets at about two thirds of the global route's capacitance (``runs/23_top_tree_chains_trial.rst``, Setup at global route), so that placement and the tree repair setup on wires that are too light. It scales the signal-wire resistance and capacitance of every top-level session's placement estimate by 1.3 (``signal_wire_scale``, set after the platform's ``setRC.tcl`` in ``open_top_stage``; branch commit ``e69720f`` on top of run 23's ``23adc33``), and runs from run 23's global placement (``4_global.odb`` copied, so that the global placement is the same) through detailed placement, the tree and global route on four threads. Global-route parasitics and extraction do not use the scale. None of it is in this commit's flow.

Results
-------

Stage times on four threads: detailed placement 427 s, tree 47 s, balance and repair 1,684 s, global route with its repair 789 s.

.. code-block:: text

   timing detail_place: setup WNS -25.6 ps, TNS -865.8 ps, hold WNS 0.0 ps
   timing 6_cts.before_repair: setup WNS -594.1 ps, TNS -216973.2 ps, hold WNS -70.2 ps
   [INFO RSZ-0032] Inserted 4188 hold buffers.
   timing 6_cts: setup WNS -136.6 ps, TNS -81210.3 ps, hold WNS 0.0 ps
   timing 7_1_global_route.before_repair: setup WNS -122.5 ps, TNS -33292.3 ps, hold WNS -35.8 ps
   [INFO RSZ-0034] Found 621 slew violations.
   [INFO RSZ-0038] Inserted 1120 buffers in 565 nets.
   timing 7_1_global_route: setup WNS -183.2 ps, TNS -36472.7 ps, hold WNS -32.1 ps

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``)
     - run 23 (platform estimates)
     - run 24 (estimates x 1.3)
   * - hold buffers at the tree
     - 2,126
     - 4,188
   * - setup at global route before the stage's repair
     - -220.8 ps, TNS -43,244 ps
     - -122.5 ps, TNS -33,292 ps
   * - the stage's slew and load repair (20% and 10% margins)
     - 86 slew pins, 129 buffers
     - 621 slew pins, 1,120 buffers
   * - setup after the stage's repair
     - -213.9 ps, TNS -46,723 ps
     - -183.2 ps, TNS -36,473 ps
   * - hold at global route
     - -16.4 ps
     - -32.1 ps
   * - global-route overflow
     - 0
     - 0
   * - slew pins on the global route's parasitics
     - 45, worst 445.1 ps
     - 152, worst 658.2 ps (``crossing_launch_1122/A``)

The placement's and the tree's figures are read on the scaled estimates and do not compare with run 23's; the global route's do, since its parasitics are the same model. On the global route's parasitics setup improves by 98 ps before the stage's repair: the setup repair at placement and after the tree, on heavier wires, sized and buffered the spine's deep paths that run 23 left. It costs the tree twice the hold buffers (4,188 against 2,126), since the faster paths need more hold delay, and hold at global route reads -32.1 ps. The stage's slew repair, which reads the scaled estimates with its own 20% margin on top, then found 621 pins and inserted 1,120 buffers, and took setup from -122.5 back to -183.2 ps; 152 pins still miss on the global route's own parasitics.

What stands
-----------

- Scaled estimates for the setup repair at placement and after the tree are worth 98 ps at global route, the largest single gain any trial has read there. The hold repair after the tree and the route stage's slew repair should not read them: the first doubles the hold buffers, the second double-counts its margin and gives back 61 ps. The next trial scales the estimates around the setup repairs alone.
- Run 24 starts from run 23's global placement; a full run's global placement would read the scale too, if it is timing-driven.
