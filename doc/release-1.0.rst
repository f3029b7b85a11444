MAYFLY-SJU release 1.0
======================

Release 1.0 hands MAYFLY-SJU, the sparse stream join unit, to the accelerator's top-level team as a hard macro for 16 placements. The package is written by ``make handoff`` and listed in the hand-off reference. The grid is described in the power grid reference, the remaining margins in the margin note, and the placement, timing and power connection in the integration notes.

**Release 1.0 is not signed off.** The lane is. The top of this release's RTL, with the full-rate intake, is routed, streamed and judged by the sign-off command (run 17), and misses setup, hold, slew, IR, and the routing, LVS and rule checks at its west and south edges, as listed below.

Release
-------

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - version
     - 1.0
   * - commit whose runs this release reports
     - ``8247daf`` for the top's run 17 (the flow that built its final database; the pending list and records follow in later commits); the RTL is that of run 13 (``579d8c2``)
   * - lane run
     - run 10 after its hold ECO (layout); its sign-off repeated on this release's bench and RTL
   * - top run
     - run 17: detailed route to zero router violations, ECO stage and its fix round, final database and GDS with the lanes merged
   * - hand-off package
     - ``make handoff`` on run 17's final database and lane run 10: 20 files with their checksums; the views of a top that is not signed off

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
     - run
   * - lane (``mayfly_lane``)
     - ``signoff run signoff/mayfly_lane.toml --record``, then ``--release``
     - SIGNOFF PASS, 28 checks recorded; with ``--release``, SIGNOFF PASS with 29 checks (the record check included)
     - 13 (layout of run 10)
   * - top (``mayfly_sju``)
     - ``signoff run signoff/mayfly_sju.toml --record``
     - SIGNOFF FAIL: 22 checks pass; routing, IR, DRC, LVS, slack and electrical fail as listed; clocks failed only on a pending row that was then removed (port skew and clock slew pass)
     - 17
   * - top (``mayfly_sju``)
     - ``signoff run signoff/mayfly_sju.toml --release``
     - SIGNOFF FAIL: 24 checks pass, clocks and the record check among them (the recorded figures match); routing, IR, DRC, LVS, slack and electrical fail, the items of the pending list, which a release may not leave open
     - 17

The project's own checks on run 17's final netlists and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - memory BIST of all 42 macros in simulation, and a failing run with injected faults
     - bench ``test=bist`` and ``test=bist_stuck``; ``make bist-gates`` on final netlists
     - RTL passes and the faulted macros are flagged; ``make bist-gates`` passes all 42 macros on run 17's netlists
   * - scan shift through every chain
     - ``make scan-shift``
     - passes: the lane's 8 chains and the unit's 48
   * - flat timing of the unit, both modes, SS and FF
     - ``make flat-timing``
     - fails: setup -459.6 ps at SS, hold -19.4 ps at SS and -12.5 ps at FF
   * - static IR at 1.25 times on both rails and both levels
     - ``make ir-scaled``
     - lane passes (VDD 0.36%, VSS 0.40%); the top fails (VDD 2.89%, VSS 3.06% against 2.5%; added 3.25% and 3.46% against 3.0%); estimates
   * - SLVT share
     - ``scripts/slvt_share.tcl``
     - passes: top 24.95%, lane 7.17%, the unit 13.0%
   * - four-state check of the unit after reset
     - ``make four-state``
     - passes
   * - the hand-off checks on their bad inputs
     - ``make handoff-selftest``
     - pass

Open items
----------

These are listed in ``signoff/pending`` with their figures and next fixes:

- Setup misses by 451.3 ps at SS on 1,332 endpoints: the ECO stage sized its slew buffers on nets without parasitics, so that the lanes' outputs into the merge and the transfer queues' entries are slow once routed. The enables of the feeds' clock gates also need a registered enable, an RTL change after freeze.
- Hold misses by 14.5 ps at SS behind ``m_r_tready`` and by 7.5 ps at FF on four transfer-queue entries.
- 258 slew pins at SS, up to 2.03 ns on the merge's clock-gate test enables, and one load pin.
- The port pins reach 0.3 um into the die and meet the edge straps' via stacks and foot on the west and south edges: 136 routing shorts, one LVS short and 312 DRC markers.
- The top's drop is 2.31% on ``VDD`` and 2.46% on ``VSS`` against 2.0% at the workload's power, and 2.89% and 3.06% at 1.25 times.
- Every timing figure rests on the SRAM macros' typical-only views, and every power and IR figure on the SRAM power estimates.
