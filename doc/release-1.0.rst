MAYFLY-SJU release 1.0
======================

Release 1.0 hands MAYFLY-SJU, the sparse stream join unit, to the accelerator's top-level team as a hard macro for 16 placements. The package is written by ``make handoff`` and listed in the hand-off reference. The grid is described in the power grid reference, the remaining margins in the margin note, and the placement, timing and power connection in the integration notes.

**Release 1.0 is not signed off.** The lane is; the top of this release's RTL, with the full-rate intake, reaches detailed routing in run 15, whose router was stopped at 2,000 violations after fourteen iterations, and is not signed off, so its layout checks are not run and its hand-off views are not written from it. The last routed top (run 12) has the RTL from before the intake change.

Release
-------

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - version
     - 1.0
   * - commit whose runs this release reports
     - ``fc30b22`` for the top's run 17 (flow to detailed routing; the ECO stage's wider reroute comes after it); the RTL is that of run 13 (``579d8c2``)
   * - lane run
     - run 10 after its hold ECO (layout); its sign-off repeated on this release's bench and RTL (run 13 in ``runs/signoff.csv``)
   * - top run
     - run 17, routed to zero router violations; its ECO stage's reroute had not finished, so it has no final database, GDS or sign-off run (runs 15 and 16, with 25-cut grid stacks, did not finish detailed routing)
   * - hand-off package
     - not built for this release: ``make handoff`` needs the top's final database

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
     - ``signoff run signoff/mayfly_sju.toml``
     - not run: the top of this release is not signed off
     - 15

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - memory BIST of all 42 macros in simulation, and a failing run with injected faults
     - bench ``test=bist`` and ``test=bist_stuck``; ``make bist-gates`` on final netlists
     - RTL passes and the faulted macros are flagged; final netlists only for run 12
   * - scan shift through every chain
     - ``make scan-shift``
     - run 12 passes; not run on run 15
   * - flat timing of the unit, both modes, SS and FF
     - ``make flat-timing``
     - fails on run 12; not run on run 15
   * - static IR at 1.25 times on both rails and both levels
     - ``make ir-scaled``
     - lane passes (run 10, an estimate); the top is not measured on run 15
   * - four-state check of the unit after reset
     - ``make four-state``
     - passes
   * - the hand-off checks on their bad inputs
     - ``make handoff-selftest``
     - pass

Open items
----------

These are listed in ``signoff/pending`` with their figures:

- Setup misses by 56.1 ps at SS on the routed top's extracted wires after the ECO stage's repair (run 17; 231.3 ps before it), on the enables of the feeds' clock gates, which the RTL decides in the cycle that consumes a beat, and on the transfer queues' entries; closing the first needs a registered enable. Hold misses by 24.2 ps behind ``m_r_tready``.
- The top is routed with zero router violations (run 17) and has no final database: the ECO stage's reroute had not finished at this release's commit, and sign-off has not judged the top.
- The top's drop, last signed off on run 12, is 2.10% on ``VDD`` and 3.02% on ``VSS`` against 2.0%; the early estimate on run 17's placement is 2.10% and 2.51%, the eight-cut grid stacks costing the ground rail 0.26 points.
- Every timing figure rests on the SRAM macros' typical-only views, and every IR figure on the SRAM power estimates.
