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
     - ``b4370b2`` for the top's run 15 (flow and RTL); the RTL is that of run 13 (``579d8c2``). This release's flow moves the upper memory pair to the north edge and leaves timing repair to the ECO stage (run 16, on run 15's netlist), and has not been routed
   * - lane run
     - run 10 after its hold ECO (layout); its sign-off repeated on this release's bench and RTL (run 13 in ``runs/signoff.csv``)
   * - top run
     - run 15, to the fourteenth iteration of detailed routing (2,000 violations, stopped); run 16, this release's floorplan and flow, to the first iteration of detailed routing (61,027 violations), cut off by a shutdown of the build machine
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

- Setup misses by 142.1 ps at SS after the tree (run 15; 70.7 ps on this release's floorplan, run 16) on the enables of the feeds' and transfer queues' clock gates, which the RTL decides in the cycle that consumes a beat; closing it needs a registered enable.
- Global route leaves 43 of overflow under and over the memory rows (run 15), and 54 on this release's floorplan (run 16); run 15's router was stopped at 2,000 violations, converging by 4% an iteration.
- The top's drop, last signed off on run 12, is 2.10% on ``VDD`` and 3.02% on ``VSS`` against 2.0%; the early estimate on run 15's placement is 2.14% and 2.21%.
- Every timing figure rests on the SRAM macros' typical-only views, and every IR figure on the SRAM power estimates.
