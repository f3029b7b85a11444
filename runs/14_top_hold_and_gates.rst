Runs 14 and 15: hold repair, split clock gates and the global-route repair
==========================================================================

Runs 14 and 15 follow run 13 on the same RTL and netlist (50,568 cells after synthesis, 45,678 without buffers and ties), each built with ``make sju-final SJU_THREADS=8`` on the views of lane run 10; run 15 started from run 14's placement, copied into a build folder of its own, since the two differ from the tree stage on. Two experiments, E1 and E2, ran the changed stages ahead of them on four and three threads. Run 14 ran on the flow of commit ``4008a82`` and run 15's last stages on that of ``b4370b2``, from which this commit changes only a comment.

Diagnosis of run 13
-------------------

Run 13's worst path after the tree (``u_dispatcher/u_feed_a/segment[5]``, -206.8 ps) carried five hold buffers, 290 ps at SS, which the tree stage's hold repair had placed with setup violations allowed (see the correction in run 13's record). The path meets by about 80 ps without them.

Changes, each judged before the next
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after the tree
     - hold buffers
     - overflow at global route
     - setup at global route, before repair
   * - V1 (run 13)
     - place density 0.60
     - -281.9 ps
     - 6,798
     - 343
     - -740.5 ps
   * - E1, run 14
     - hold repair without ``-allow_setup_violations``; per-layer global-route adjustments (M2 0.30, M3 and M4 0.25, M5 0.20, M6 and M7 0.10); M7 lane straps at 2 um
     - -194.4 ps
     - 7,021
     - 132 (E1), 152 (run 14)
     - -474.3 ps (E1), -526.1 ps (run 14)
   * - E2, run 15
     - run 14, with each clock gate split into copies of at most 24 registers
     - -142.1 ps
     - 5,697
     - 43
     - -779.6 ps

E1 and run 14 share their placement (the M7 straps over the lanes do not move a cell), so their trees are the same. With the hold buffers off the segment path, the worst paths became the clock gates' enables:

.. code-block:: text

   u_dispatcher/u_jobs/read_pointer[1] (clock 780.2 ps) -> u_dispatcher/u_feed_a/slot[3].u_gate/u_icg/ENA (clock 450.2 ps)
   data 689.6 ps over 25 cells, setup of the gate 36.7 ps, slack -194.4 ps

The 42 clock gates of the feeds and the transfer queues clocked about 260 registers each, spread over the spine, through subtrees of four levels; the gates' clock pins stood 270 ps ahead of their registers, and the directly clocked registers, brought to the gated ones, launch the enables that late. Split by place into 544 gates of 13 to 24 registers, the subtrees have one or two levels (``u_icg_split_28``: 14.6 ps of gate and two 22 ps buffers), and at the tree stage of E2 the arrivals at SS are:

.. code-block:: text

   directly clocked registers   650-725 ps (2,865)
   clock gates' clock pins      475-600 ps (544)
   gated registers              550-675 ps (9,540)
   leaf delay buffers           298 on 121 leaves (994 on 204 in run 14)

The enables still lose 100 to 200 ps, and the worst path is the same enable cone (-142.1 ps). Its logic, 690 ps at SS from the job queue's read pointer or ``segment_open`` through the job start, the segment open, the transfer write and the feed's beat pop to the gate's enable, is the RTL's: the gates' enable is decided in the cycle that consumes the beat. A registered enable needs the beat queue rebuilt so that its registers load from a pointer known a cycle ahead; that is an RTL change after freeze, not made in this pass.

Global route
------------

Per-layer adjustments took the overflow of V1's placement from 343 to 132 (E1): M6, the only horizontal layer over the spine's memory rows, keeps 88% of its tracks. The overflow that remains stands in the merge band (x 220 to 250 um, y 130 to 170 um), horizontal, mostly on M6.

Run 15's thirty iterations left 43 (M6 33, M5 8, M2 and M3 2 each).

The stage's ``repair_design`` stalled again on run 14 and on E1, which share the tree (20 minutes without a second progress line). A stack of E1's process showed the cause:

.. code-block:: text

   grt::FastRouteCore::mazeRouteMSMD
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater / repairNetWire (nested)

Every repeater sent the global router back over its dirty nets in the congested spine. The stage now repairs slew and load on placement estimates (one net needed it) and times the rest on the route. Run 14 and E1 were stopped there and their CPU given to run 15.

Run 15 then stopped twice in the stage, each on a fault that the congested route brought out and that the next attempt fixes:

.. list-table::
   :header-rows: 1

   * - attempt
     - stop
     - fix
   * - 1
     - ``[ERROR EST-0005] Run global_route before estimating parasitics for global routing.``: no parasitics from the route while an incremental route is open
     - the incremental route is closed after slew repair and opened again for timing repair (tried first on the lane's tree database)
   * - 2
     - ``[ERROR GRT-0116] Global routing finished with congestion.`` at the close of the incremental route
     - the incremental routes allow the congestion that the stage's route allows

Each attempt repeated the route's 24 minutes. The third finished the stage. Its setup pass, bounded at 300 moves, took setup on the route from -779.6 ps to -312.6 ps (778 endpoints); the misses before it were the egress slices' and the transfer queues' inputs on the route's detours, and after it the lanes' operand inputs (``u_lane1/in_a_data[83]``). Its hold pass and the incremental reroute that followed left the stage at:

.. code-block:: text

   timing 7_1_global_route: setup WNS -681.3 ps, TNS -230547.5 ps, hold WNS -151.9 ps

While the third attempt was in its hold pass, its log, read in the middle of that pass, was taken for a stop, and the flow was changed to leave the hold pass out and started a fourth time into the same build folder. Both attempts then ran side by side, wrote the same log (which holds lines of both) and the same database, and each started a detailed route; with two routers at 26 GB each, the kernel killed the third attempt's router. The fourth attempt, the flow of this commit, finished the stage 16 minutes after the third, and its database and reports are the ones kept:

.. code-block:: text

   timing 7_1_global_route: setup WNS -527.9 ps, TNS -109671.5 ps, hold WNS -91.9 ps
   worst: u_egress/g_data[4].u_slice/entries[0][20] (24 levels), u_lane3/in_a_data[*] (33 levels)
   overflow after the incremental reroute: 175 (161 hot spots)

The two attempts differ only in the hold pass, which made both setup and hold worse on this route, so the stage keeps it out; hold is repaired at the tree and in the ECO stage on extracted wires. The misses at the stage's end are the route's detours in the congested spine: the egress slices' inputs cross the channel to the east strip, and lane 3's operand inputs come from the transfer queues' heads.

Detailed routing
----------------

Detailed routing of run 15 started on the fourth attempt's database and did not finish in this pass. Its first iteration took 19.5 minutes on eight threads and left 70,779 violations (run 12's first iteration: 11.1 minutes, 25,371), with the router at 26 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 70779.
   [INFO DRT-0267] cpu time = 02:26:27, elapsed time = 00:19:30, memory = 25794.68 (MB), peak = 28170.63 (MB)

The second iteration left 25,280 violations after 21.8 minutes (run 12's: 10,050 after 13.8). The third left 22,805. The router was in its fourth iteration when this pass ended, and the stop ends it, so no routed database of run 15 is kept. The next pass ran it again to its fifteenth iteration (``15_top_detail_route.rst``). At this rate the spine's violations, not the run's length, decide whether it converges: the next run needs the spine's middle relieved first (fewer crossings of it, or more room), and the clock gates' enables registered in the RTL.

What was not run
----------------

The ECO stage, the final database, sign-off, flat timing, scaled IR, scan shift and gate-level BIST were not run on runs 14 and 15. The lane's sign-off was run again at ``69b2538`` on run 10's layout: SIGNOFF PASS with 28 checks, with the same figures as its earlier record.

