Run 23: test-enable chains at the tree stage and slew margins at global route, a trial to global route
======================================================================================================

Run 23 tries two fixes for the top's slew misses at the stage where they arise, on top of run 21b's port pins 0.15 um deep and buffer at the clock port, and judges them at global route. It runs the flow of branch commit ``23adc33`` (``runs/23_top_tree_chains_trial.patch``: its flow against this commit's) from the floorplan to global route on four threads, on the same synthesised netlist as runs 17 to 21 (``1_synth.v`` copied, the same RTL), beside run 22's detailed route. Its changes, with run 21b's, joined the flow at commit ``e6f4a60``.

Diagnosis
---------

Run 18's sign-off read 168 slew pins at SS, the worst on the merge's clock-gate test enables (2.031 ns at ``u_merge/u_gate_result/u_icg_split_9/SE``). Timed on its own global-route parasitics, run 21b's global-route database already has 139 slew pins (the project's session, ``report_check_types -max_slew`` at SS in ``func``, after the stage's slew repair on placement estimates, which found 5 violations and inserted 8 buffers): 68 in ``u_merge``, 49 in ``u_dispatcher``, 8 in ``u_bist_controller``, and the worst on the same test enables (611.5 ps on ``u_merge/u_gate_result/u_icg_split_9/SE``). The test-enable nets reach the split clock gates across the spine, which the tree stage creates, and the placement estimates under-read the rest. The ECO stage's round 3 chains the test-enable nets on the routed top (run 19), where its buffers cost a reroute.

Changes
-------

- The tree stage's balance step gives every clock-gate test-enable net that spans more than 30 um its buffer chain (the ECO stage's procedures, moved to ``flow/mayfly_sju/test_enable.tcl``), right after the tree is balanced and before its setup and hold repair.
- The route stage's slew and load repair on placement estimates aims 20% under the slew limit and 10% under the load limits (``repair_design -slew_margin 20 -cap_margin 10``), as the ECO stage's round 3 does on extracted wires.

Results
-------

The stage times on four threads: floorplan 13 s, grid 110 s, global placement 47 s, detailed placement 312 s, tree 47 s, balance and repair 2,287 s, global route 322 s.

.. code-block:: text

   timing detail_place: setup WNS -2.9 ps, TNS -13.4 ps, hold WNS 0.0 ps
   eco: test-enable net net3868, 143 loads, 3 chain buffers
   ... (13 nets, 33 chain buffers)
   timing 6_cts.before_repair: setup WNS -498.0 ps, TNS -149693.3 ps, hold WNS -66.5 ps
   timing 6_cts: setup WNS -75.1 ps, TNS -16310.2 ps, hold WNS 0.0 ps
   timing 7_1_global_route.before_repair: setup WNS -220.8 ps, TNS -43244.0 ps, hold WNS -16.0 ps
   [INFO RSZ-0034] Found 86 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 129 buffers in 73 nets.
   timing 7_1_global_route: setup WNS -213.9 ps, TNS -46723.2 ps, hold WNS -16.4 ps

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``)
     - run 21b
     - run 23
   * - setup after the tree's repair
     - -75.1 ps, TNS -16,324 ps
     - -75.1 ps, TNS -16,310 ps
   * - global-route overflow
     - 0
     - 0
   * - setup at global route, before and after the stage's repair
     - -222.5 ps, -241.9 ps
     - -220.8 ps, -213.9 ps
   * - hold at global route
     - -9.3 ps
     - -16.4 ps
   * - slew pins on the global route's parasitics
     - 139, worst 611.5 ps (a clock-gate test enable)
     - 45, worst 445.1 ps (``u_merge/_4662_/B1``)

The chains cost no setup after the tree: its figures equal run 21b's within 14 ps of TNS, since the nets hold one value in each mode. On the global route's parasitics no clock-gate test enable is over the limit, and the margin clears the dispatcher's and the BIST controller's pins. Of the 45 left, 33 are in ``u_merge`` and 12 are crossing buffers' inputs (``crossing_launch_1105/A`` 372.0 ps; ``crossing_repeat_235_471`` to ``238_477``, 367 to 369 ps), whose spans between the stations are held as placed (``set_dont_touch`` on the spans), so that no repair can reach them: those spans need a larger repeater or a closer station. Hold at global route reads 7 ps worse than run 21b's, with the stage's 129 new buffers.

Setup at global route
---------------------

The worst path at global route (-213.9 ps) runs from ``u_dispatcher/u_jobs/read_pointer[1]`` through 15 cells into a transfer queue's entry (``u_dispatcher/u_queues_a/queue[1].u_queue/bank[1].entries[175]``), a gated register: launched at 589.2 ps and captured at 477.5 ps of clock, each with the SDC's 5% derate. After the tree the same path met (+0.7 ps) with 578.6 and 467.2 ps of clock; its loss at global route is on the nets: ``u_dispatcher/_0829_`` drives 15.1 fF against 7.6 fF on placement estimates (125.4 ps against 76.7 ps) and ``u_dispatcher/_1148_`` 12.2 fF against 4.6 fF. Over one net in twenty of the whole top (3,134 nets with the same name in both databases), the global route's wire capacitance is 1.45 times the placement estimate's at the median for nets under 10 um of bounding box (2,165 nets), and within 15% for longer nets (median 1.04 to 1.08 up to 120 um). Registers' clock arrivals move alike (their means rise 13 to 19 ps per unit from the tree to global route), so the skew is not the cause. The global route thus charges the short nets of the spine's deep logic most, where it is densest. It does not overstate the routed top: run 17 read -194.3 ps (TNS -55,563 ps) at global route and -231.3 ps (TNS -72,874 ps) on its detailed route's extracted wires (the ECO stage's first reading), so the placement estimates, on which placement and the tree repair, are the optimistic ones.

What stands
-----------

- The test-enable chains belong at the tree stage of the next full run, with the route stage's margins; the crossing spans that still miss need a larger repeater or a closer station in the crossing plan.
- Setup at global route stays at about -214 ps on these changes; its worst paths are the dispatcher's deep logic into the transfer queues, as at sign-off. Placement estimates read those short nets at about two thirds of the global route's capacitance, so the placement's -2.9 ps and the tree's -75.1 ps say little about the routed top; a placement-stage wire model calibrated to the global route, or repair on the global route's parasitics with margin, is the next step beside the RTL changes in ``signoff/pending``.
