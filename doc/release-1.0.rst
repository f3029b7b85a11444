MAYFLY-SJU release 1.0
======================

Release 1.0 hands MAYFLY-SJU, the sparse stream join unit, to the accelerator's top-level team as a hard macro for 16 placements. The package is written by ``make handoff`` and listed in the hand-off reference. The grid is described in the power grid reference, the remaining margins in the margin note, and the placement, timing and power connection in the integration notes.

**Release 1.0 is not signed off.** The lane is. The top of this release's RTL, with the full-rate intake, is routed, streamed and judged by the sign-off command (run 18, run 17's routed top after a second ECO round), and misses setup, hold, slew and IR, as listed below; its routing, LVS and DRC checks now pass.

The RTL has changed since this release (the operand feed's beat-end index and the synchronized assertion of ``hresetn``, listed under Freeze in the README), and no release of the changed RTL has been made. The figures below are this release's.

Release
-------

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - version
     - 1.0
   * - commit whose runs this release reports
     - ``4247144`` for the top's run 18 (the flow that built its final database: run 17's stages and the two-round ECO stage; the pending list and records follow in later commits); the RTL is that of run 13 (``579d8c2``)
   * - lane run
     - run 10 after its hold ECO (layout); its sign-off repeated on this release's bench and RTL
   * - top run
     - run 18: run 17's detailed route and first ECO round, a second ECO round on extracted wires with the port pins cut back to 0.15 um, routed to zero router violations, final database and GDS with the lanes merged
   * - hand-off package
     - ``make handoff`` on run 18's final database and lane run 10: 20 files with their checksums; the views of a top that is not signed off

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
     - SIGNOFF FAIL: 23 checks pass, clocks among them; IR, slack and electrical are open as listed; routing, LVS and DRC failed only on pending rows that were then removed, their checks passing
     - 18
   * - top (``mayfly_sju``)
     - ``signoff run signoff/mayfly_sju.toml --release``
     - SIGNOFF FAIL: 27 checks pass, the record check among them; IR, slack and electrical fail, the items of the pending list (run 17: 24 passed, six failed)
     - 18
   * - top (``mayfly_sju``), the best record since
     - ``signoff run signoff/mayfly_sju.toml --record``, then ``--release``
     - ``--record``: SIGNOFF OPEN, 26 checks pass, clocks among them; IR, slack and electrical open on their pending rows. ``--release``: SIGNOFF FAIL, 27 checks pass, the record check among them; IR, slack and electrical fail, the items of the pending list
     - 22b (not this release's package)

The project's own checks on run 18's final netlists and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - memory BIST of all 42 macros in simulation, and a failing run with injected faults
     - bench ``test=bist`` and ``test=bist_stuck``; ``make bist-gates`` on final netlists
     - RTL passes and the faulted macros are flagged; ``make bist-gates`` passes all 42 macros on run 18's netlists
   * - scan shift through every chain
     - ``make scan-shift``
     - passes: the lane's 8 chains and the unit's 48
   * - flat timing of the unit, both modes, SS and FF
     - ``make flat-timing``
     - fails: setup -223.9 ps at SS (1,185 endpoints), hold -19.4 ps at SS and -13.8 ps at FF; setup at FF passes (+29.5 ps)
   * - static IR at 1.25 times on both rails and both levels
     - ``make ir-scaled``
     - lane passes (VDD 0.36%, VSS 0.40%); the top fails (VDD 2.89%, VSS 3.06% against 2.5%; added 3.25% and 3.46% against 3.0%), as on run 17's same grid; estimates
   * - SLVT share
     - ``scripts/slvt_share.tcl``
     - passes: top 25.32%, lane 7.17%, the unit 13.2%
   * - four-state check of the unit after reset
     - ``make four-state``
     - passes
   * - the hand-off checks on their bad inputs
     - ``make handoff-selftest``
     - pass
   * - continuous integration from a clean clone
     - ``.ci/run`` (``make ci``)
     - passes all nine steps in 13 min 26 s at commit ``4806b33``, beside a sign-off run and the project's flat-timing and IR checks (12 min 14 s at ``bf2cdda`` beside a detailed route on eight threads)

Open items
----------

These are listed in ``signoff/pending`` with their figures and next fixes:

- Setup misses by 184.0 ps at SS on 720 endpoints and by 47.1 ps at TT on one: the lanes' outputs into the merge's staging write data, the transfer queues' paths into the lanes' operand inputs, and the merge's result-gate enables. The second ECO round took it from -451.3 ps by sizing and threshold swaps on extracted wires; what is left needs fewer levels on the queues' read path and a registered clock-gate enable, RTL changes after freeze. Output setup misses by 3.5 ps on one result bit.
- Hold misses by 11.9 ps at SS behind ``m_r_tready`` and by 6.7 ps at FF from ``scan_in[36]`` into a transfer-queue entry.
- 168 slew pins at SS, up to 2.03 ns on the merge's clock-gate test enables, and one load pin.
- The top's drop is 2.31% on ``VDD`` and 2.46% on ``VSS`` against 2.0% at the workload's power, and 2.89% and 3.06% at 1.25 times. Run 20's grid variants bring the spine under the share, and the lanes' feed then sets both rails at 2.08% and 2.10% with the best variant (estimates); that grid needs a full rerun.
- A third ECO round (run 19) on run 18's routed top, with buffer chains on the long test-enable nets, did not reach zero in its incremental routes in three starts. Routed again in full from a fresh global route (run 22), it reached zero violations, and sign-off read setup -140.8 ps at SS with TT and FF met, but clock slew 97.4 ps at TT on one rerouted leaf net, hold -21.6 ps at FF on 121 endpoints and 194 slew pins (25 checks pass, clocks fails), Run 22b routes the same repair with the clock nets' wires kept, and its ``--record`` gives SIGNOFF OPEN with 26 checks passed: setup -134.3 ps at SS and met at TT and FF, hold -6.5, -1.8 and -9.6 ps, clocks met, and 247 slew pins at SS. This release keeps run 18, from which its views and pictures were made; they are not yet made from run 22b, whose own checks ran (``runs/22_top_full_reroute.rst``).
- Runs 21 to 25 took the next full run's changes to global route only: port pins 0.15 um deep and a buffer at the clock port (135 ps off the insertion delay), buffer chains on the test-enable nets at the tree stage with slew margins in the route stage's repair (139 slew pins at global route down to 45), and placement estimates scaled toward the global route's wires around the setup repairs, which end the global route stage at -121.1 ps of setup against run 17's -194.3 ps. Grid c5 of run 20 did not route (46,020 of overflow).
- Every timing figure rests on the SRAM macros' typical-only views, and every power and IR figure on the SRAM power estimates.

Run 17's edge-pin faults (136 routing shorts, one LVS short, 312 DRC markers) are closed in run 18, whose routing, LVS and DRC checks pass.
