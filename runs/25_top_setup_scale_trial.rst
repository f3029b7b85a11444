Run 25: the wire scale read by the setup repairs alone, a trial to global route
================================================================================

Run 25 keeps run 24's scale of 1.3 on the placement estimates of signal wires, but only around the setup repairs: at detailed placement and after the tree (``scaled_signal_wires`` in ``flow/lib/top_session.tcl``, on and off around each ``repair_timing -setup``), so that the tree's hold repair and the route stage's slew repair read the platform's values (branch commit ``29b2a16`` on top of run 23's ``23adc33``; ``runs/25_top_setup_scale_trial.patch``). It starts from run 23's global placement and runs through detailed placement, the tree and global route on four threads. Its change, with runs 21b and 23's, joined the flow at commit ``e6f4a60``.

Results
-------

Stage times on four threads: detailed placement 363 s, tree 39 s, balance and repair 1,281 s, global route with its repair 305 s.

.. code-block:: text

   timing detail_place: setup WNS -14.7 ps, TNS -227.3 ps, hold WNS 0.0 ps
   timing 6_cts.before_repair: setup WNS -454.7 ps, TNS -123479.3 ps, hold WNS -65.4 ps
   timing 6_cts: setup WNS -88.4 ps, TNS -18947.7 ps, hold WNS 0.0 ps
   timing 7_1_global_route.before_repair: setup WNS -212.3 ps, TNS -36485.1 ps, hold WNS -22.6 ps
   [INFO RSZ-0034] Found 76 slew violations.
   [INFO RSZ-0038] Inserted 110 buffers in 63 nets.
   timing 7_1_global_route: setup WNS -121.1 ps, TNS -34135.2 ps, hold WNS -8.3 ps

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``), on the global route's parasitics
     - run 23 (platform estimates)
     - run 24 (every estimate x 1.3)
     - run 25 (x 1.3 for the setup repairs)
   * - setup before the stage's repair
     - -220.8 ps, TNS -43,244 ps
     - -122.5 ps, TNS -33,292 ps
     - -212.3 ps, TNS -36,485 ps
   * - setup after the stage's repair
     - -213.9 ps, TNS -46,723 ps
     - -183.2 ps, TNS -36,473 ps
     - -121.1 ps, TNS -34,135 ps
   * - hold after the stage's repair
     - -16.4 ps
     - -32.1 ps
     - -8.3 ps
   * - the stage's slew repair
     - 86 pins, 129 buffers
     - 621 pins, 1,120 buffers
     - 76 pins, 110 buffers
   * - slew pins left
     - 45, worst 445.1 ps
     - 152, worst 658.2 ps
     - 76, worst 508.8 ps (``u_merge/_4156_/B1``)
   * - instances after the tree
     - 75,926
     - not counted
     - 75,997
   * - overflow
     - 0
     - 0
     - 0

The hold repair after the tree reports 4 inserted buffers in its summary line, where run 23's reports 2,126, but both databases hold about as many cells named by the repairer (3,733 and 3,815) and as many instances, so the line does not count the same thing in both; the figures above compare the databases. The setup repair after the tree, on the scaled wires, resized 461 cells (305 threshold swaps) and inserted 108 buffers, against run 23's 972 and 216 on the platform's.

Reading
-------

At the global route stage's end, run 25 reads -121.1 ps of setup against run 23's -213.9 ps and run 17's -194.3 ps, with hold at -8.3 ps and no more cells than run 23; its worst before the stage's repair (-212.3 ps) is a slew-bound path that the repair mends. The TNS falls by a quarter against run 23. Slew leaves 76 pins on the global route's parasitics against run 23's 45: 41 in ``u_merge`` (among them the enables of the result gate's seven split copies, ``u_merge/u_gate_result/u_icg_split_9`` to ``15``, 417 to 420 ps), 21 in ``u_dispatcher``, 8 in ``u_bist_controller``, 5 crossing repeaters' inputs and one in ``u_staging_ram3``. This is the best global route of the top so far, and the set of changes for its next full run: run 21b's pins and port buffer, run 23's test-enable chains and slew margins, and this scale around the setup repairs.
