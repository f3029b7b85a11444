Run 13: full-rate intake and the crossing plan
==============================================

Run 13 is the first top built after the full-rate intake (design review S1) and the descriptor valid flops (S6), on a floorplan with a planned crossing of the lane columns. It was built with ``make sju-final SJU_THREADS=8`` on the views of lane run 10, which are unchanged: the lane's netlist after the package's new top chain count has the same md5 as run 10's.

Crossing plan, judged at global route
-------------------------------------

Two experiments came first, on run 12's netlist and floorplan, each run to global route on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - change against run 12
     - overflow after the tree
     - setup at global route, before repair
     - after repair
   * - 12
     - (crossings buffered at both ends, 200 um spans)
     - 305
     - -487.2 ps
     - not run (stalled)
   * - G1
     - repeater stations: launch, two repeaters, landing buffer per crossing
     - 0
     - -268.9 ps, TNS -65,580 ps
     - -119 ps after a bounded pass (81 s)
   * - G2
     - G1, each operand's ingress fenced in its half of the west strip, the west channel split between A and B
     - 0
     - -152.2 ps, TNS -4,185 ps
     - -22.8 ps, hold -27.1 ps
   * - 13
     - G2 on the new netlist, 5 um corridors, the spine 60.75 um wide at 52%
     - 1,626 (30 iterations)
     - -1,476.1 ps, TNS -1,816,240 ps
     - not reached in this pass

In G1 the west column still put 421 operand A crossings in the north margin and 356 in the channel, because the global placer spread both ingresses over the whole strip and most drivers sat in its north half. Fencing each ingress into its half of the strip gave 266, 328 and 238 crossings in the north margin, the channel and the south margin (G2), and the worst paths at global route moved from the lane-to-dispatcher handshakes (19 levels) to the dispatcher's own logic. Slew misses at global route fell from 1,122 report lines (run 12) to 301 (G2), nearly all in the dispatcher. The repair at global route that stalled in run 12 finished in G2: ``repair_design`` took seconds, and ``repair_timing -setup`` moves about one endpoint a second over a thousand violating endpoints, so the stage bounds it at 300 iterations.

Clock tree
----------

G3 and run 13's first tree showed a second cause. The tree builder balances the 42 clock gates' clock pins with the 1,222 flops that it clocks directly, and the 11,000 flops behind the gates (the transfer queues, the feeds and the merge) arrive a gated subtree later:

.. code-block:: text

   arrival at SS (G3, after balancing)   500-600 ps: 1,222 flops   650-750 ps: 11,183 flops
   timing 6_cts.before_repair: setup WNS -186.1 ps, TNS -36507.2 ps, hold WNS -169.6 ps
   [INFO RSZ-0032] Inserted 5743 hold buffers.
   timing 6_cts: setup WNS -359.9 ps, TNS -302959.3 ps, hold WNS 0.0 ps

The 5,743 hold buffers, inserted with setup violations allowed, took setup from -186 to -360 ps. ``-balance_levels`` built the same tree. The balance step now moves each leaf's directly clocked ``core_clk`` flops behind a chain of delay buffers (about 18 ps each at SS) until they come within 15 ps of the gated flops' mean; on G3's tree this took 1,041 buffers on 243 leaves and put the core flops between 675 and 775 ps. The first tree also showed that the feeds' repeaters keep the strips on the registers' mean at both corners (west strip 636.8 against 654.4 ps at SS and 361.1 against 364.9 ps at FF), where run 12's wire legs came 40 ps late at FF.

After the change the tree stage gave:

.. code-block:: text

   clock tree: 859 delay buffers on 198 leaves bring the directly clocked flops toward the gated flops' 688.5 ps at SS
   clock tree: west strip registers 662.6 ps, all registers 658.7 ps at SS
   clock tree: west strip registers 375.6 ps, all registers 367.9 ps at FF
   timing 6_cts.before_repair: setup WNS -287.0 ps, TNS -139980.6 ps, hold WNS -141.7 ps
   [INFO RSZ-0032] Inserted 6699 hold buffers.
   timing 6_cts: setup WNS -206.8 ps, TNS -18494.2 ps, hold WNS 0.0 ps

Bringing the directly clocked flops to the gated ones moved the worst paths onto the clock gates' enables, which now see the gated subtree's 180 ps as lost cycle time (``u_dispatcher/u_feed_b/slot[2].u_gate/u_icg/ENA`` at -287 ps, 42 levels). After repair the worst paths are the feeds' head-segment registers (``u_dispatcher/u_feed_a/segment[5]``, -206.8 ps, 44 levels: the job queue's head, the job start, the cutter's consume decision and the next transfer's split). These are paths of the RTL, which reached the head-segment register with only +102 ps at synthesis with ideal clocks and no wires, and no placement or clock change recovers 200 ps on them; the cutter's segment loop needs a register stage.

Floorplan
---------

The new netlist has 50,568 cells after synthesis and 7,958 um2 of cells with scan flops. At 52% in a die of at most 112,800 um2 the spine takes 60.75 um, so the corridors came down from 12.04, 12.85 and 8.05 um to 5.02 um, the width of a repeater station:

.. code-block:: text

   die_um 450.468 x 250.290   aspect 1.800   spine_um 195.858 to 256.608 (60.750)
   cell_area_um2 7958.0   macro_area_um2 1765.6   placement_area_um2 18732.7   utilization_pct 51.9
   check_top_floorplan (STAGE=floorplan): utilization 53.2% (taps and scan flops counted), PASS
   timing detail_place: setup WNS -3.5 ps, TNS -13.3 ps, hold WNS 0.0 ps
   crossings: west column 241 south margin, 337 channel, 254 north margin; east column 39, 316, 3

Global route
------------

Thirty iterations left 1,626 of overflow (M3 510, M6 362, M5 243, M7 210, M2 153, M4 148). A five-iteration route of the same database put 3,400 of its 3,824 overflow in the spine between x 200 and 275 um and y 75 and 175 um, with 1,365 horizontal and 922 vertical hot spots: the transfer queues, whose heads fan out to the four lanes' ports, the merge, and the channel's crossings landing there. Placed at a global density of 0.70, the spine's middle holds the dispatcher's 6,000 new flops and their selections at well over the spine's mean of 54%. Setup at global route before repair was -1,476.1 ps on the detours. The stage's ``repair_design`` then ran 25 minutes without finishing its first pass over 71,758 nets on the overflowed route, and the run was stopped there; repair on these parasitics needs the overflow removed first. The top was not routed further.

A variant with a global placement density of 0.60 (V1, six threads, same netlist and floorplan) spread the spine's middle: it placed at -4.7 ps, reached -281.9 ps after the tree, and left 343 of overflow after thirty iterations, with setup at global route -740.5 ps before repair:

.. code-block:: text

   M2 20   M3 77   M4 50   M5 38   M6 122   M7 36   Total 343
   timing 7_1_global_route.before_repair: setup WNS -740.5 ps, TNS -246229.1 ps, hold WNS -244.9 ps

The flow now places at 0.60. The overflow that remains and the cutter's loop are the next run's work.

Grid
----

The M5-to-M8 stacks now split their M6 into a pad for each cut and the M5 straps are 216 nm wide. The project's early IR on run 13's placement (``flow/mayfly_sju/ir.tcl``, top cells at vectorless activity, lanes and memories at their estimates, 269 mW in all, an estimate):

.. code-block:: text

   VDD: 69 source points, worst drop 12.10 mV = 1.92% of 0.63 V at the estimate, 2.40% at 1.25 times
   VSS: 66 source points, worst drop 15.80 mV = 2.51% of 0.63 V at the estimate, 3.13% at 1.25 times
   worst VSS points: u_lane1 15.81 mV, u_lane0 15.41 mV, u_lane3 15.08 mV, u_lane2 14.86 mV

The VSS peak of run 12 at the clock feeds' buffers in the die's edge row is gone (those buffers now stand 20 um up); what remains over 2.0% is each lane's feed through the M7 straps over it, which the next grid change must make denser.

What was not run
----------------

Detailed routing, the ECO stage, the final database, sign-off and the own checks on the final netlists were not run on run 13. The lane's sign-off was run again at this commit on run 10's layout, with the new bench and mutants (runs/signoff.csv).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - cells after synthesis
     - 27,239
     - 50,568
   * - top utilization at the floorplan
     - 47.7%
     - 51.9% (53.2% by the project's check)
   * - die
     - 450.52 x 250.29 um
     - 450.47 x 250.29 um
   * - setup after placement
     - -6.8 ps
     - -3.5 ps
   * - hold buffers of the tree stage
     - 2,558
     - 6,699
   * - setup after the tree
     - -47.8 ps
     - -206.8 ps
   * - overflow after the tree
     - 305
     - 1,626

Correction
----------

The diagnosis of the worst path after the tree above is wrong. Timed again on run 13's ``6_cts.odb`` at FF, the path into ``u_dispatcher/u_feed_a/segment[5]`` carries five hold buffers (``hold7407``, ``hold9245``, ``hold7350``, ``hold11440``, ``hold7351``), 290 ps of its 1,044 ps at SS, which the tree stage's hold repair put there with setup violations allowed. The short path that asked for them launches from the feed's gated beat registers, whose clock reaches them 69 ps before the delayed plain leaf of the segment register at FF:

.. code-block:: text

   u_dispatcher/u_feed_a/entry[1383]/CLK   328.2 ps at FF (behind slot[0].u_gate)
   u_dispatcher/u_feed_a/segment[5]/CLK    397.1 ps at FF (six leaf delay buffers)
   hold slack with the two buffers at D     +35.4 ps, -10.6 ps without them

Without the hold buffers the setup path arrives 290 ps earlier and meets by about 80 ps, so the cutter's loop needs no register stage. The next run repairs hold without allowing setup violations, at the tree, at global route and in the ECO stage, so that the repairer buffers the short branch alone.
