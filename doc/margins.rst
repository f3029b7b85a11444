MAYFLY-SJU remaining margin
===========================

The lane is signed off (layout of run 10 after its hold ECO). The top of this release (run 15, with the full-rate intake) is not signed off, so its figures below are those of run 12, the last routed top, on the RTL from before the intake change, and they do not describe this release's top. This note gives the margin that remains in timing and in static IR drop at each level, from the sign-off records (``runs/signoff.csv`` and each level's ``report.json``) and the project's own checks.

Every timing figure rests on the SRAM macros' typical-only Liberty views, with 10% derates at every corner, and is an estimate. Every IR figure rests on the specification's SRAM power estimates (256x32 1.0 mW, 64x256 3.0 mW, 128x64 of either kind 1.2 mW) and is an estimate.

Timing
------

Worst slack from the sign-off command, with extracted parasitics and 5% OCV. A negative slack is a miss.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup
     - hold
     - run
   * - lane
     - ``func``
     - SS
     - +2.3 ps
     - +18.8 ps
     - 10
   * - lane
     - ``func``
     - TT
     - +112.0 ps
     - +11.1 ps
     - 10
   * - lane
     - ``func``
     - FF
     - +171.0 ps
     - +3.7 ps
     - 10
   * - lane
     - ``shift``
     - SS
     - +3,469.0 ps
     - +18.8 ps
     - 10
   * - lane
     - ``shift``
     - TT
     - +3,620.4 ps
     - +11.1 ps
     - 10
   * - lane
     - ``shift``
     - FF
     - +3,698.4 ps
     - +3.7 ps
     - 10
   * - top
     - ``func``
     - SS
     - -570.6 ps (405 endpoints)
     - -15.2 ps (10 endpoints)
     - 12
   * - top
     - ``func``
     - TT
     - -257.3 ps
     - -28.0 ps
     - 12
   * - top
     - ``func``
     - FF
     - -73.1 ps
     - -40.1 ps
     - 12
   * - top
     - ``shift``
     - SS
     - +639.3 ps
     - -15.2 ps
     - 12
   * - top
     - ``shift``
     - TT
     - +723.7 ps
     - -28.0 ps
     - 12
   * - top
     - ``shift``
     - FF
     - +766.0 ps
     - -40.1 ps
     - 12
   * - unit, flat
     - ``func``
     - SS setup, FF hold
     - -570.6 ps, -167.8 ps across a lane boundary
     - -39.5 ps, -27.6 ps across a lane boundary
     - 12 (``make flat-timing``)

The lane's setup margin at SS is 2.3 ps, on the path from ``out_ready`` to the packer's output clock gate, and its hold margin at FF is 3.7 ps. Both are within the 4 to 6 ps by which hold inside a lane reads worse in flat timing than alone, so a lane boundary path can miss in the unit while the lane passes alone, as run 12's flat timing shows. The top's setup misses are the operand A crossings that detour round the west strip's north corner, and its hold misses at SS are on 10 scan-in pins of the dispatcher's feed registers.

Static IR drop
--------------

Drop at 1.25 times the power of the peak workload, on the slow-corner supply of 0.63 V. The limit is 3% per rail for the sum of the levels, shared as 0.5% in the lane and 2.5% at the top.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - drop
     - share
     - headroom
     - source
   * - lane
     - ``VDD``
     - 2.24 mV, 0.36%
     - 0.50%
     - 0.14 points
     - sign-off ``ir`` of run 10 at the workload's power (48.22 mW), scaled by 1.25
   * - lane
     - ``VSS``
     - 2.66 mV, 0.42%
     - 0.50%
     - 0.08 points
     - the same
   * - top
     - ``VDD``
     - 27.90 mV, 4.43%
     - 2.50%
     - -1.93 points
     - ``make ir-scaled-sju IR_POWER=vectorless`` on the final top of run 12, not the workload's power
   * - top
     - ``VSS``
     - 26.30 mV, 4.17%
     - 2.50%
     - -1.67 points
     - the same
   * - lane and top
     - ``VDD``
     - 4.79%
     - 3.00%
     - -1.79 points
     - the two rows above added
   * - lane and top
     - ``VSS``
     - 4.59%
     - 3.00%
     - -1.59 points
     - the two rows above added

The lane's figures come from the workload's own power. The top's do not: this run was made while sign-off's power check still stopped at the top on the locked limits' memory entries, so it counts the top's cells at a vectorless activity of 0.2 (48.68 mW), its six memories at their estimates (41.48 mW) and each lane at the sign-off power of lane run 10 (192.84 mW for the four), 282.99 mW in all at 1x. The worst drop of both rails is at the north end of the west port strip, about (7.5, 248.4) um, some 29 um from the nearest bump site. The IR maps are in the power grid reference.
