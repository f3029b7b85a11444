Run 26: the lane's ECO at the lane's own hold margin
=====================================================

The lane's ECO stage repaired hold at 5 ps, while ``flow/mayfly_lane/setup.tcl`` sets 8 ps for every hold repair of the lane, because flat timing reads hold inside the lane 4 to 6 ps worse than the lane alone. The ECO is the last hold repair and the only one on extracted wires, so run 10 was signed off with less margin than the flat hierarchy needs. The stage now uses ``$hold_margin``. Run 26 rebuilt the lane from synthesis with ``make lane-final lane-abstract THREADS=8`` on a new build machine. Every stage up to the detailed route is run 10's, and the ECO stage's extracted reading before its repair equals run 10's (hold -2.1 ps at FF).

ECO attempts
------------

The 8 ps repair finds 158 endpoints and inserts 153 hold buffers (run 10: 48 and 45). Three attempts were needed to route it.

1. All cells free in the legalisation, as in run 10. The legalisation moved enough cells that 2,321 nets lost their wires, and the incremental global route ran 30 minutes in its maze stage without ending, so it was stopped.
2. The same, with congestion allowed in the incremental global route. The route ended, and the detailed route reached zero violations (4,639, 128, 91, 0) in a stage of 1,407 s. Sign-off's timing groups read the detours:

   .. code-block:: text

      fail output_setup/func/SS: -0.13185 ns (at least 0), out_data[8]$_DFF_P_/QN to out_data[88]; 27 of 346 endpoints miss
      fail setup/func/SS: -0.099152 ns (at least 0), in_a_data[150] to u_input_a.skid_data[150]$_DFF_P_/D; 66 of 10488 endpoints miss
      fail slew/func/SS: 10 pins over; worst _49181_/A 0.4179 ns (at most 0.32)

   The worst output path runs through an ``INVx1`` whose net to four result pins was routed again at 25.7 fF.
3. Only the repair's new cells move: every placed cell is locked during the legalisation, as in the top's ECO. 306 nets are routed again, the detailed route reaches zero violations (218, 20, 19, 0), and the stage takes 678 s. This is the committed flow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10 (5 ps)
     - run 26 (8 ps)
   * - hold buffers in the ECO
     - 45
     - 153
   * - nets routed again
     - 440
     - 306
   * - setup slack, SS
     - +2.3 ps
     - +3.6 ps
   * - hold slack, FF
     - +3.7 ps
     - +7.5 ps
   * - hold slack, TT / SS
     - not recorded
     - +13.1 / +20.2 ps

The repair met 8 ps on the extracted wires it was timed on. Sign-off reads +7.5 ps at FF on the routed result, so the margin that the flat hierarchy was given is missed by 0.5 ps, while hold itself is met. The memory views are typical only, so every figure on a path through a memory is an estimate.

Sign-off
--------

``signoff run signoff/mayfly_lane.toml --record -j 6`` on run 26's final lane (21 minutes) gives:

.. code-block:: text

   SIGNOFF PASS mayfly_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.6 ps at SS, hold +7.5 ps at FF, clock slew 56.2 ps at TT, port skew 29.7 ps, static IR 0.32% (estimate on the SRAM power figures), 47.7 mW at SS (estimate), and mutants 26 of 30 (control 18 of 20). ``make ir-scaled-lane`` on it reads 0.35% on VDD and 0.40% on VSS at 1.25 times the workload's power (estimates, against 0.5%). The bench's cycle counts moved by six cycles, from the longer ``hresetn`` pulse of the bench (10 ``hclk`` cycles). The lane's views were written again from this database, and the top is built on them. ``signoff run signoff/mayfly_lane.toml --release -j 6`` gives SIGNOFF PASS with 29 checks, the record check among them.
