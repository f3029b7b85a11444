Run 18: a second ECO round on extracted wires, and port pins clear of the edge straps
=====================================================================================

Run 18 is run 17's routed top (the flow of commit ``8247daf``) with the ECO stage of commit ``2ab4e3d``: run 17's ECO stage is the stage's round 1, and round 2 repairs round 1's result again. Every stage up to round 1 is run 17's, unchanged; their stamps match the committed flow. The round ran on eight threads, by hand with the stage's committed steps and environment (``flow/mayfly_sju/rules.mk``), since round 1's result already stood; the stage's stamp was then written for the committed scripts, and ``make sju-final`` built the final database and GDS.

Diagnosis
---------

Run 17's sign-off left three classes that an ECO round on the routed top can reach:

- Setup and slew. Round 1 sized its slew and load buffers on nets that had no parasitics (EST-0027), so that, once routed, buffers such as ``u_merge/wire10257`` (a BUFx2 behind ``u_lane2/out_keep[3]``, 73.2 fF) were far too small: -451.3 ps at SS and 258 slew pins. After round 1's reroute every net is routed, so a second round on the extracted wires times every net it starts from, and its resizing, which keeps each net, is timed exactly.
- Edge pins. The port pins reached 0.3 um in from the die edge and met the west VSS strap's M2-to-M5 via stacks (x 0.192 to 0.408 um) and the M5 straps' foot on the south edge (y 0.258 um): 136 routing shorts, one LVS short and 312 DRC markers. The router counts no pin against the grid. Pins 0.15 um deep clear both by at least 42 nm.
- Hold behind ``m_r_tready``. Sign-off read -14.5 ps at SS on ``u_egress/count[0]``; round 1's session, with SS and FF loaded together, repaired nothing there.

Change
------

The ECO stage now runs two rounds, each on the database that the one before routed (``ECO_INPUT``, ``ECO_STAGE`` and ``ECO_ROUND`` in ``flow/mayfly_sju/rules.mk``): round 1 takes ``7_2_detail_route.odb`` to ``7_3_eco1.odb``, round 2 takes that to ``7_3_eco.odb``, which the final stage reads. Each round extracts its input in a session of its own, repairs slew, load, setup and hold on that SPEF at SS and FF, legalises with the unchanged cells locked, and routes the changed nets and their neighbours' within 1 um again (``scripts/eco_route.sh``, with its DRT-1231 retries and fix rounds). Round 2 adds two steps:

- Every signal port pin that reaches more than 0.15 um in from the die edge is cut back to 0.15 um (1,727 pins), and its net loses its wire and is routed to the new pin.
- The registers that capture an interface or scan input (12, all in ``u_egress``) were to be held to 23 ps of hold uncertainty for the repair, 15 ps above the SDC's, since sign-off read those port paths up to 14.5 ps short of hold. The step did not take effect: ``set_clock_uncertainty -hold`` on the registers' clock pins left the session's required time on ``u_egress/count[0]`` at 724.33 ps, equal to that of a session without it (see Repair). The step stays in the stage as run, and is listed as a weakness to replace.

The floorplan's ``pin_depth`` returns to 0.3 um, so that run 17's stages stand; a floorplan with 0.15 um pins is the cleaner fix for a full rerun.

Repair
------

.. code-block:: text

   timing 7_3_eco.before_repair: setup WNS -451.3 ps, TNS -117574.4 ps, hold WNS -24.2 ps
   eco: 1727 port pins cut back to 0.15 um
   eco: hold uncertainty of 23 ps on 12 registers that capture an input port
   [INFO RSZ-0034] Found 89 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 25 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 91 nets.
          0* |  0 |   0 |  0 |  0 |   0 | +0.0% | -392.955 | -259123.6 | -111335.9 | 1425 | u_merge/staging_write_data\[301\]$_DFFE_PP_/D
       final |  0 | 579 |  0 | 29 | 117 | +0.0% |  -83.719 | -251955.3 |   -7871.7 |  383 | u_lane3/in_a_data[146]
   [INFO RSZ-0051] Resized 579 instances: 235 up, 0 up match, 0 down, 344 VT
   [INFO RSZ-0046] Found 105 endpoints with hold violations.
       final |  0 |  93 |  0 | +0.0% | -24.219 | -67.068 | u_egress/count[0]$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 327 cells new, resized or moved
   eco: 11552 nets of neighbouring cells routed again
   eco: 13649 nets routed again
   7_3_eco_repair: 321 s

Slew and load repair resized 25 drivers and added 21 buffers; the setup repair then took the worst slack from -393.0 to -83.7 ps, with 235 cells sized up, 344 threshold swaps, 117 pin swaps and 29 clones, and left 383 endpoints, the worst on the transfer queues' paths into the lanes' operand inputs. It inserted no buffer. Hold repair added 93 buffers but left ``u_egress/count[0]`` at -24.2 ps in the session's reading (RSZ-0064); the repair does not say why. The reading is the SDC's own: the session's report before the repair, with the added uncertainty, gives the same required time (724.33 ps) as a session without it. A session with SS alone on the repaired database and round 1's SPEF reads the same -24.2 ps of hold and +35.8 ps of setup on that path, so setup at SS does not stop it; at FF, the egress's read-select registers behind the same input had no setup to spare in run 17 (-6.0 ps).

Route
-----

The round's route (``scripts/eco_route.sh``, eight threads) routed the 13,649 nets in 23 iterations over two hours, with a peak of 28.9 GB:

.. code-block:: text

   iteration   0: 42,642 violations     iteration  10:  375
   iteration   1:  6,348                iteration  15:  216
   iteration   2:  4,634                iteration  20:   16
   iteration   3:  1,451                iteration  22:    5
   iteration   5:    613
   [INFO DRT-0195] Start 23rd guides tiles iteration.
   [ERROR DRT-1231] Pin u_lane2/out_data[280] does not have access point

The pin is one of the lane's outputs, on M6 at the lane's east edge; its net was not changed by the repair. The stage's retry then named the lane as the cell to strip, and its list stripped the nets of standard cells within 1 um of the whole lane's outline but none at the pin, so that the same stop could come again after another two hours. That attempt was stopped in its first minute. The committed retry (commit ``4247144``) keeps the pin's name, and for a hard block's pin strips the pin's net, the nets of cells within 1 um of the pin and every signal net whose global-route guides come within 1 um of it: 41 nets here. The route was run again from the repaired database with that list, as the stage's second attempt.

The second attempt stripped those 41 nets before the route and ran 36 iterations to zero violations in 8,473 s (2 h 21 min), past the 23rd, where the first had stopped, with a peak of 30.0 GB:

.. code-block:: text

   iteration   0: 42,505 violations     iteration  15:  223
   iteration   1:  6,212                iteration  20:   21
   iteration   3:  1,501                iteration  30:    1
   iteration   5:    523                iteration  36:    0
   iteration  10:    385
   7_3_eco_route: no violation left in build/mayfly_sju/reports/7_3_eco.drc.rpt
   timing 7_3_eco.func: setup WNS -54.5 ps, TNS -173.4 ps, hold WNS -67.4 ps

No fix round was needed. The route's own timing line is on the flow's estimate, not on extracted wires.

Final database
--------------

The final stage (210 s) and the GDS merge (29 s) ran through ``make sju-final``. The flow's final report (SS, the final SPEF):

.. code-block:: text

   timing final: setup WNS -184.0 ps, TNS -29451.6 ps, hold WNS -21.4 ps
   timing final.func: setup WNS -184.0 ps, TNS -29666.9 ps, hold WNS -11.6 ps

Against run 17's final database (-451.3 ps, TNS -117,705 ps, ``func`` hold -15.0 ps), setup improves by 267 ps and its TNS by three quarters. The worst paths:

.. code-block:: text

   -184.0   8 levels  clkbuf_block_delay_4_0/Y  u_merge/staging_write_data[41]$_DFF_P_/D
   -163.7  28 levels  delaybuf_103_core_clk/Y   u_lane2/in_b_valid
   -144.9  27 levels  clkbuf_strip_delay_1_0/Y  u_merge/u_gate_result/u_icg_split_15/ENA
   -137.3  29 levels  delaybuf_103_core_clk/Y   u_lane2/in_b_data[90]

They are the lanes' outputs into the merge's staging write data, the transfer queues' paths into the lanes' operand inputs (28 and 29 levels), and the merge's result-gate enables. The slew misses on the result and input gates' test enables stand as in run 17 (2,031 ps at ``u_merge/u_gate_result/u_icg_split_9/SE``): the round's slew repair left them, with ``makeBufferedNet`` failing (RSZ-0075) on the nets it tried to buffer, and the net behind them is a BUFx16f driving 24 pins over 140 um, whose wire resistance no driver size can overcome. Buffering that net along its length, by hand in the ECO stage or by a buffer tree at placement, is the next fix.

Sign-off
--------

``signoff run signoff/mayfly_sju.toml --record -j 13`` on the final database (38 minutes) gives SIGNOFF FAIL: 23 checks pass, clocks among them (clock slew 58.4 ps at TT; port skew 38.1, 28.3 and 30.7 ps at SS, TT and FF); IR, slack and electrical are open; and routing, LVS and DRC failed only on their pending rows, since their checks found nothing, so this commit removes those three rows. The command's lines:

.. code-block:: text

   fail setup/func/SS: -0.18397 ns (at least 0), u_lane2/out_data[51] to u_merge/staging_write_data[41]$_DFF_P_/D; 720 of 27432 endpoints miss, by 29.65 ns in all
   fail setup/func/TT: -0.047118 ns, same path; 1 of 27432 endpoints miss
   fail output_setup/func/SS: -0.003486 ns, u_egress/g_data[7].u_slice/read_select[0]$_SDFFE_PN1P_/QN to m_r_tdata[313]; 1 of 415 endpoints miss
   fail hold/func/SS: -0.011877 ns, m_r_tready to u_egress/count[0]$_SDFF_PN0_/D; 3 of 27426 endpoints miss (and in shift)
   fail hold/func/TT: -0.007786 ns, m_r_tready to u_egress/count[0]$_SDFF_PN0_/D; 2 endpoints miss (and in shift)
   fail hold/func/FF: -0.006737 ns, scan_in[36] to u_dispatcher/u_queues_b/queue[0].u_queue/bank[1].entries[454]$_DFF_P_/SI; 2 endpoints miss (and in shift)
   fail slew/func/SS: 168 pins over; worst u_merge/u_gate_result/u_icg_split_9/SE 2.031 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_dispatcher/u_queues_b/queue[0].u_queue/_3705_/Y 24.51 fF (at most 23.04)
   fail drop/VDD: 2.3059 % (at most 2), 14.5 mV at u_lane2 (350.514, 181.713)
   fail drop/VSS: 2.4617 % (at most 2), 15.5 mV at u_staging_ram3/u_macro (231.466, 230.832)
   fail pending/*: nothing fails under the pending row mayfly_sju:routing:*: remove the row
   fail pending/*: nothing fails under the pending row mayfly_sju:lvs:*: remove the row
   fail pending/*: nothing fails under the pending row mayfly_sju:drc:*: remove the row

Setup at FF passes (+31.1 ps), as does setup in ``shift`` (+626.8 ps at SS). Power is 269.93 mW and the drop is as run 17's, on the same grid. Power and IR rest on the SRAM power estimates, and paths through the memories on their typical-only views.

.. list-table::
   :header-rows: 1

   * - figure at sign-off
     - run 17
     - run 18
   * - setup at SS
     - -451.3 ps, 1,332 endpoints
     - -184.0 ps, 720 endpoints
   * - setup at TT / FF
     - -147.3 ps / -6.0 ps
     - -47.1 ps / +31.1 ps
   * - hold at SS / TT / FF
     - -14.5 / -10.1 / -7.5 ps
     - -11.9 / -7.8 / -6.7 ps
   * - slew pins at SS, load pins
     - 258, 1
     - 168, 1
   * - routing shorts, LVS shorts, DRC markers
     - 136, 1, 312
     - 0, 0, 0
   * - IR, VDD and VSS (estimates)
     - 2.31%, 2.46%
     - 2.31%, 2.46%

Own checks on the final netlists and sign-off's parasitics:

- ``make scan-shift``: passes, the lane's 8 chains and the unit's 48.
- ``make bist-gates``: passes on all 42 memories.
- ``make flat-timing``: all four runs fail. ``func`` at SS: setup -223.9 ps (1,185 endpoints, the worst on paths that cross a lane boundary and end in a lane), hold -19.4 ps (3 endpoints). At FF: setup passes (+29.5 ps), hold -13.8 ps (10 endpoints, -2.9 ps across a lane boundary). ``shift`` at SS: setup passes (+626.8 ps), hold as in ``func``. Flat hold reads about 7 ps worse than sign-off on the lane views.
- ``scripts/slvt_share.tcl``: top 25.32% (17,469 of 68,983 cells), lane 7.17%, the unit 13.2%; passes.
- ``make ir-scaled`` at 1.25 times sign-off's workload power (269.93 mW): the lane passes (VDD 0.36%, VSS 0.40%); the top fails with VDD 2.89% and VSS 3.06% against 2.5%, and the levels added give 3.25% and 3.46% against 3.0%, as on run 17's grid. Estimates. ``make ir-maps`` redrew the four maps.
- ``make handoff`` wrote its 20 files from run 18's final database; each view carries its own corner, and the GDS holds the lane's layout in four places.

What was not run, and what was lost
-----------------------------------

``signoff run signoff/mayfly_sju.toml --release -j 13`` on the same final database, run later with the pending list of commit ``a9c2e14`` (45 minutes), gives SIGNOFF FAIL with 27 checks passed, the record check among them; it fails IR, slack and electrical with the figures above, the items of the pending list. Run 18's repair did not run its hold margin as meant (see Change). While the sign-off ran, ``make sju-image-units`` was started without the build's thread count: since a thread count is part of each stage's stamp, it rebuilt the top's floorplan, grid, placement and tree stages on four threads before it was stopped in the tree's second step. The final database, the ECO rounds' databases, the detailed route and the sign-off run were untouched (the final database's md5 ``c57c7dd91f50b356968f01f2dbd00fb5`` is that of the sign-off run), but the build folder's stamps before the detailed route no longer describe run 18, so ``make`` there would rebuild the top from the floorplan. The picture targets now draw from the databases that stand and rebuild no stage.
