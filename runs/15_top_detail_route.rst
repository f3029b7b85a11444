Run 15 continued, and run 16: detailed routing, the ECO stage's repairs and the upper memory pair (E3, E3b)
===========================================================================================================

This pass ran run 15's detailed routing again from its global-route database (the fourth attempt's, see ``14_top_hold_and_gates.rst``), on the flow of commit ``b4370b2`` and eight threads, in the same build folder. Beside it, two floorplan experiments (E3, E3b) asked whether the spine's memory rows cause the merge band's overflow, and the ECO stage gained slew, load and setup repair, tried on run 15's global-route database.

Detailed routing
----------------

The router repeats itself: on the same database and thread count its first three iterations gave the same counts as in the previous pass (70,779, 25,280 and 22,805). It then went on:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 70,779
     - 18.0
   * - 1
     - 25,280
     - 20.1
   * - 2
     - 22,805
     - 16.7
   * - 3
     - 8,014
     - 15.0
   * - 4
     - 5,575
     - 9.8
   * - 5
     - 4,665
     - 6.6
   * - 6
     - 4,064
     - 6.0
   * - 7
     - 3,663
     - 5.2
   * - 8
     - 3,205
     - 6.4
   * - 9
     - 2,794
     - 8.1
   * - 10
     - 2,340
     - 10.1
   * - 11
     - 2,142
     - 11.0
   * - 12
     - 2,089
     - 17.8
   * - 13
     - 2,000
     - 18.4

After the fourth iteration (3), M6 holds 3,151 of the 8,014 violations (1,664 spacing, 1,313 shorts, 113 end-of-line keep-outs), though it carries 6% of the wire (70,690 of 1,124,938 um):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    283      0    105      0      8      0     31      0
   EOL                  0    158      0    115      0    103      0     37      0     11      0      6
   Metal Spacing        2    102      0    500      0    119      0     41      0   1664      0     10
   Short                0    439     33    426      8    293      3     39      0   1313      2     10
   eolKeepOut           0    669      0    374      0    630      0    171      0    113      0     22

Over the spine M6 is short of room twice over. It is the only horizontal layer above the memories, which block M1 to M4, and under each 2 um M8 strap the M5-to-M8 stacks stand every 2.7 um as columns of 25 separate 54 nm M6 pads at an 86 nm pitch (``flow/mayfly_sju/pdn.tcl``), which no M6 wire can cross; only the 1 um between the M8 straps is free for long M6 wires. The global router counts the pads as blockage, but the detailed router must also keep end-of-line and spacing rules to each pad.

The route was stopped in its fifteenth iteration, 3 hours 2 minutes in (01:26): the last iterations took 4% of the violations each at 18 minutes an iteration, and at that rate the 2,000 that were left would have needed far more than the pass had. The router keeps no database before its end, so none is kept. Its curve, against run 12's (25,371, 10,050, 8,746 and 4,017 in four iterations on the RTL before the intake change), says that run 15's placement is not routable in the time of a run, and that the next run needs the spine's middle and its M6 relieved first.

The ECO stage's repairs
-----------------------

Run 15's global route left slews up to 1,043 ps where its detours lengthened a net behind a small driver: ``u_merge/_5036_`` (INVx1) drives 63.8 fF to the east crossing's launch buffer, which then takes 642 ps, and that is the stage's worst path (-527.9 ps into ``u_egress/g_data[4].u_slice``). The ECO stage of this commit (``flow/mayfly_sju/eco.tcl``) therefore repairs slew and load, then setup (bounded at 300 moves, as it was at global route), then hold, all on the extracted wires, before it reroutes what changed. No parasitic estimate is asked for, so the router is not sent back over dirty nets as at global route (the nets that a repair changes have no parasitics until the reroute, EST-0027).

The passes were tried on run 15's global-route database, timed on a placement estimate written as SPEF (``estimate_parasitics -placement -spef_file``), four threads:

.. code-block:: text

   timing 7_3_eco.before_repair: setup WNS -153.5 ps, TNS -41245.8 ps, hold WNS -62.0 ps
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 1940 hold buffers.
   timing eco_dry.after_repair: setup WNS -128.5 ps, TNS -35483.7 ps, hold WNS -33.3 ps
   3 minutes 20 seconds

The passes run to their end without the stall of the global-route stage. The figures rest on a placement estimate, not on the route, and no reroute followed, so they show only that the stage runs and how long its repairs take.

Memory rows and the merge band
------------------------------

Run 15's overflow at the end of the global-route stage (175 in 161 hot spots, after the incremental reroute) stands in two places: under the upper memory row (x 210 to 250 um, y 130 to 170 um: 116 hot spots, 128 of overflow) and over and beside the lower one (x 200 to 240 um, y 50 to 90 um: 30 hot spots). Both memory rows stand at the heights of the lanes' busiest pins. A lane's pins run up its spine-facing edge: results (``out_data``, 320 pins) from 5.6 to 47.4 um, operand B from 48.9 to 73.9 um and operand A from 74.9 to 100.0 um, lane-relative. The lower row (y 51.6 to 85.2 um) thus spans the south lanes' results and operand B (22 to 90 um), and the upper row (y 165.2 to 198.8 um) the north lanes' results and operand B (137 to 205 um). A memory blocks M1 to M4, so the spine's wires to the lanes' pins at those heights, and every wire that crosses the spine's middle there, pass over it on M6 alone or go round it. A cut through the spine's centre line between the rows (x 226.2 um, y 85 to 166 um) is crossed by the global route of 2,084 nets, 1,559 of them the dispatcher's.

Two floorplans were placed from run 15's netlist on six threads in folders of their own, and each placement was routed globally for ten iterations with the stage's layer adjustments (the same route of run 15's placement for reference):

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - hot spots
     - setup on that route (no repair, ideal clocks)
     - wire
   * - run 15: two memory pairs about the channel
     - 150 (M6 100)
     - 122, most at x 220 to 260 um, y 120 to 180 um
     - -104.9 ps
     - 1,163,163 um
   * - E3: the four staging memories side by side at the north end
     - 326 (M6 257)
     - 268, at the north end (y 160 to 260 um)
     - -141.6 ps
     - 1,198,450 um
   * - E3b: the upper pair at the north end, the lower pair kept
     - 53 (M6 35)
     - 39, most at x 240 to 260 um, y 120 to 160 um (the east channel's mouth)
     - -196.7 ps
     - 1,168,130 um

E3 moves the obstacle and widens it (43 um of the spine's 60.75 um), and the north lanes' operand pins then meet it. E3b takes the upper pair out of the north lanes' result and operand B heights to the north end (y 215.4 to 249.0 um), where it meets only the top 16 um of their operand A pins, and the overflow under it is gone. E3b's worst path on that route is the job queue's pointer into ``u_dispatcher/rotation``, the RTL's cone of the clock gates' enables, on ideal clocks.

E3b then went through the flow's tree and global-route stages (the flow of commit ``da417e9`` with the floorplan change that the next commit makes, six threads):

.. list-table::
   :header-rows: 1

   * - stage
     - run 15
     - E3b
   * - placement (setup, SS)
     - -4.7 ps
     - -2.9 ps
   * - after the tree: setup, hold (``func``)
     - -142.1 ps, -3.8 ps
     - -70.7 ps, -2.5 ps
   * - hold buffers at the tree
     - 5,697 (hold before repair -147.1 ps, scan inputs of the transfer queues)
     - 3
   * - leaf delay buffers
     - 298 on 121 leaves
     - 141 on 125 leaves
   * - registers' mean arrival at SS
     - 671.3 ps
     - 638.2 ps
   * - global route: overflow, wire
     - 43, 1,293,438 um
     - 54, 1,236,824 um
   * - setup at global route, before repair
     - -779.6 ps
     - -336.2 ps

E3b's global-route stage was stopped in its setup repair at 01:40, 35 minutes after the route: the repair had printed no line past its first, and a stack of the process showed the same loop that stalled slew repair at global route in runs 13 and 14, now under setup repair (``rsz::RepairSetup::repairSetup_Legacy``, ``est::EstimateParasitics::updateParasitics``, ``grt::GlobalRouter::updateDirtyRoutes``, ``grt::FastRouteCore::mazeRouteMSMD``). Run 15's bounded repair ended in the same stage; E3b's starts from 2,502 violating endpoints. Timing repair on the route's parasitics thus stalls wherever the route is congested, and the ECO stage's repair on extracted wires (above) is the place for it.

The tree arrives 33 ps earlier on E3b, and its hold repair found only small misses (3,648 endpoints inside the 5 ps margin, the worst -1.1 ps after three buffers), against run 15's 4,096 endpoints at up to -147.1 ps. Why the scan inputs' hold misses of run 15 do not arise on E3b is not diagnosed in this pass. E3b's overflow stands at the east channel's mouth (x 240 to 260 um, y 120 to 160 um, 23 of the report's 38) and beside the lower row (x 200 to 240 um, y 40 to 100 um, 14), on M6 (37) and M4 (9).

Run 16: this commit's flow
--------------------------

Run 16 is E3b's floorplan on the flow that this commit commits, built with ``make sju-cts`` and then ``make build/mayfly_sju/7_2_detail_route.odb`` (``SJU_THREADS=8``) from run 15's netlist, whose synthesis stamp it shares. Its global-route stage no longer repairs timing on the route's parasitics (see above and ``flow/mayfly_sju/route.tcl``); it repairs slew and load on placement estimates, legalises and routes those changes, and leaves timing to the ECO stage on extracted wires.

On eight threads its placement and tree equal E3b's on six, figure for figure (placement -2.9 ps; after the tree -70.7 ps of setup, -2.6 ps of hold, 3 hold buffers, 141 leaf delay buffers). The global route does not: 50 of overflow, 1,236,145 um of wire and -453.7 ps before repair, against E3b's 54, 1,236,824 um and -336.2 ps.

.. code-block:: text

   Total          5964002       1889390           31.68%             5 /  2 / 50
   timing 7_1_global_route.before_repair: setup WNS -453.7 ps, TNS -74098.5 ps, hold WNS -26.9 ps
   [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
   timing 7_1_global_route: setup WNS -472.6 ps, TNS -99860.4 ps, hold WNS -33.7 ps
   7_1_global_route: 1310 s

The stage took 22 minutes, against about 40 for run 15's. Its overflow after the reroute is 54 in 49 hot spots, at the east channel's mouth (x 240 to 280 um, y 120 to 180 um, 32) and beside the lower memory row (x 200 to 240 um, y 40 to 100 um, 21). Its worst paths run from ``u_dispatcher/rotation[0]``, whose QN drives 33.0 fF at 426 ps of slew on the route, into the transfer queues' entries (27 levels): a load that the placement estimate did not show, left to the ECO stage's slew repair. The early IR estimate on run 16's placement (``flow/mayfly_sju/ir.tcl``, vectorless, each lane one current source at its centre, 269.9 mW, an estimate) is VDD 2.10% and VSS 2.25%, against run 15's 2.14% and 2.21%.

Its detailed route (``make build/mayfly_sju/7_2_detail_route.odb``, eight threads) started at 02:46 and ended its first iteration at 61,027 violations in 18.1 minutes, against run 15's 70,779 in 18.0. M6 held about 16,100 of them (6,556 spacing, 3,976 shorts, 5,585 end-of-line keep-outs), as on run 15. The build machine was shut down during the second iteration, which ended the run and lost its build folder; no routed database was written, and the first iteration's figures are the last of run 16.

What was not run
----------------

Run 15's route did not finish in this pass, so the ECO stage, the final database, sign-off, flat timing, scaled IR, scan shift and gate-level BIST were not run on it. E3b's global-route stage was stopped in its repair, and E3b was not routed in detail. The ECO stage's repairs ran only on a placement estimate of run 15's global-route database.
