Run 21: the next full run's changes, from the floorplan to global route
=======================================================================

Run 21 tries, on the full-rate RTL's synthesised netlist of run 18 (``1_synth.v`` copied, the same RTL), three changes that the open items ask for and that only a full run can make, and judges them at the tree and at global route before any of them goes into the committed flow. It runs on four threads, by hand with the stages' committed steps and environment (``flow/mayfly_sju/rules.mk``), in a build folder of its own, beside run 19's route. The changes are in ``runs/21_top_next_trial.patch`` (written by ``git diff`` against the flow of this commit, which does not hold them, so that its stages stay those of run 19).

Changes
-------

- **Port pins 0.15 um deep at the floorplan** (``pin_depth``), as round 2 of the ECO stage cuts them on the routed top (run 18), so that no stage has to cut them back.
- **The grid of run 20's variant c5**: M5 straps at 0.9 um pitch (2.7 um), 25-cut M5-to-M8 stacks over the memories, and M7 straps over the lanes at 1.5 um pitch with 0.206 um between the rails (2.0 um and 0.456 um). Run 20 measured it at 1.25 times the workload's power on run 18's routed top: lane and top added 2.96% (VDD) and 3.02% (VSS) against 3.0%, estimates.
- **A buffer at the clock port** (``clkbuf_port``, the tree's root buffer cell), added at the end of the tree step, which takes the feeds' 18 first buffers and the tree's root off the port's net. The balance step holds the tree back on the buffer's net (``clknet_port``) instead of the port's.

To tell the port buffer from the placement, run 21's placement also went through this commit's tree stage without the buffer (called 21a below).

Placement and tree
------------------

Placement reads as run 16's to 19's: -2.9 ps and TNS -13.4 ps after detailed placement (run 17: -2.9 ps, -16.4 ps), utilization 51.9% at the floorplan. The tree stage:

.. list-table::
   :header-rows: 1

   * -
     - run 17 (this commit's flow)
     - 21a (run 21's placement, no port buffer)
     - run 21 (port buffer)
   * - top registers' mean at SS
     - 671.0 ps
     - 671.1 ps
     - 535.9 ps
   * - leaf delay buffers
     - 141 on 125 leaves
     - 141 on 125 leaves
     - 180 on 151 leaves
   * - setup after the tree, ``func`` at SS
     - -70.7 ps, TNS -15,732 ps
     - -128.4 ps, TNS -46,638 ps
     - -75.1 ps, TNS -16,338 ps
   * - hold after the tree's repair
     - -2.6 ps
     - -12.4 ps (``u_egress/count[0]`` -9.7 ps left, RSZ-0064)
     - met (``u_egress/count[0]`` +4.9 ps)
   * - slew on the port's net at SS
     - 358 ps at ``clkbuf_0_core_clk/A``
     - 359 ps at ``clkbuf_0_core_clk/A``
     - none over 320 ps
   * - pins over the slew limit
     - 270
     - 268
     - 242

The port buffer takes 135 ps off every register's insertion delay at SS, since the port's net no longer carries 19 inputs behind the SDC's driving cell. With less insertion delay the derates cost less: on the same placement, setup after the tree goes from -128.4 to -75.1 ps, and the hold repair now mends ``u_egress/count[0]``, which no earlier run's repair could. Of the 242 remaining slew pins, 235 are the clock gates' test enables (up to 581 ps), which the ECO stage's chains take (run 19), and 7 their functional enables. The databases after the tree hold about 3,500 cells named ``hold*`` in run 17, 21a and run 21 alike, most of them on the dispatcher's scan inputs.

Global route
------------

Run 21b is run 21 on this commit's grid: the same placement (-2.9 ps and TNS -13.4 ps: the grid moves no cell) and the same tree, figure for figure, on eight threads (setup -75.1 ps and hold met after the tree). Its global route converged after 9 extra iterations in 4 min 23 s, with no overflow and 1,183,495 um of wire (run 17: 1,179,968 um):

.. code-block:: text

   timing 7_1_global_route.before_repair: setup WNS -222.5 ps, TNS -48751.2 ps, hold WNS -17.4 ps
   timing 7_1_global_route: setup WNS -241.9 ps, TNS -48904.9 ps, hold WNS -9.3 ps

Run 17 read -187.3 ps before repair and -194.3 ps after, with hold -16.5 ps. The worst paths are run 17's, from the job queue's read pointer into the transfer queues' entries, with 35 levels against 33, which the repair at global route makes worse, as in run 17. To tell the buffer from the placement here too, 21a's tree-stage database was given this commit's grid again (``scripts/grid_variant.tcl``) and routed globally: no overflow, 1,184,701 um, and setup -246.1 ps, TNS -83,230 ps, hold -18.3 ps before repair. On the same placement the port buffer gains 23.6 ps of worst slack and 34,479 ps of TNS at global route. Run 17 and 21a differ only in the pins' depth, which moves each pin's centre by 75 nm, yet read -187.3 and -246.1 ps: the global placement's spread for this netlist is larger than the buffer's gain, and the queues' read path, which sets the worst slack in both, needs its RTL change.

The global route on grid c5 did not converge. After its 30 extra iterations (1 h 45 min on four threads) it left 46,020 of overflow, most of it on M3, and 1,691,042 um of wire (run 17: no overflow and 1,179,968 um). It was stopped in its repair, whose timing (-4,149 ps) rests on the detoured routes:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        990767   570157     57.55%         5 /  1 /  5344
   M3       1038951   479631     46.16%         1 /  7 / 29850
   M4        960541   473445     49.29%         3 /  1 /   879
   M5        556355   234524     42.15%         0 /  5 /  6264
   M6        843021   291782     34.61%         4 /  1 /  1397
   M7        918388   357313     38.91%         2 /  4 /  2286
   Total    5308023  2406852     45.34%        15 / 19 / 46020

The grid takes the routing resources from the router before any signal is routed (original resources, run 17 against run 21): M3 1,711,014 to 1,417,502 (-17%), M5 1,206,157 to 767,716 (-36%), M6 1,051,293 to 963,691 (-8%), M4 -4%, M7 -2%. The M5 straps at a third of the pitch triple the M2-to-M5 stacks on every rail, and each stack's V2 and V3 cuts close M3 tracks along the rail; the 25-cut stacks over the memories put M6 pads on the memories' M6. Run 20 measured the variants on run 18's routed wires, which do not see this cost, and noted that none had been routed.

Variant c6 takes M5 to 1.35 um pitch (half of c5's density step) and keeps c5's memory stacks and M7. Built on run 21's tree-stage database with ``scripts/grid_variant.tcl`` and routed globally, it left 666 of overflow after 30 extra iterations, spread over M2 to M7, and 1,300,598 um of wire (+10%), with setup -642.6 ps before repair, where the old grid (21b) converged in 9 iterations. Its drop under the workload's power, measured as run 20's variants on run 18's routed top, equals c5's (top 2.60% and 2.62% at 1.25 times, lane and top added 2.96% and 3.02%, estimates), since the lanes set both rails: the denser M5 buys the spine a margin that the rails' peaks do not use.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        990891   446503     45.06%         2 /  1 /    29
   M3       1148536   419398     36.52%         0 /  2 /   190
   M4        986539   336948     34.15%         1 /  1 /    18
   M5        732023   282079     38.53%         1 /  2 /   145
   M6        885346   196442     22.19%         2 /  0 /    91
   M7        928359   272256     29.33%         1 /  2 /   193
   Total    5671694  1953626     34.45%         7 /  8 /   666

Conclusion
----------

The port buffer is a gain at the tree stage on every count that the stage measures, and goes into the next full run. Grids c5 and c6 do not: both leave overflow at global route, and under the workload's power neither takes the rails' peaks, which sit at the lanes, under the share. The top's IR share needs a grid that the router can still use and a stronger feed into the lanes (more of the lane's M6 straps crossed, or more supply pins on the lane, which signs the lane off again); the measure of a variant is its global route on an unrouted tree-stage database as well as its drop. Pins made 0.15 um deep at the floorplan place and build the tree as before.
