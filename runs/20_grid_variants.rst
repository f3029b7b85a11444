Run 20: grid variants on the routed top, for the IR share
=========================================================

Run 20 measures the top's static IR drop on variants of its grid, built on run 18's final database (md5 ``c57c7dd91f50b356968f01f2dbd00fb5``) by ``scripts/grid_variant.tcl``. The script removes the database's supply wiring and pins and builds the grid again with ``pdn.tcl``'s commands and the variant's straps and stacks (environment ``STRAP_M5``, ``STRAP_M7``, ``STACK_ROWS`` and ``MEMORY_STACK_ROWS``). The signal wires stay where they are and are not checked against the new grid, so the variants are for IR only: none was checked with the deck or routed. Each variant's drop comes from the early IR script (``flow/mayfly_sju/ir.tcl``, vectorless, 221.7 mW at SS with each lane at 32.4 mW), and the chosen ones also from ``scripts/ir_scaled.tcl`` on sign-off's workload power of run 18 (269.93 mW, each lane at 47.7 mW). Every figure is an estimate: the memories count at the specification's power estimates, and each lane is a single current source. No variant changes M8, M9 or the bump sources.

Diagnosis
---------

Run 18's sign-off put the VDD peak at the lanes' centres (2.31%) and the VSS peak at the staging memories on the die's north and south edges (2.46%). The early script on the base grid reads 2.13% and 2.56%, with its VDD peak at the middle staging pair, since it gives each lane less power than the workload does. The memories draw their current through the M5 straps from M5-to-M8 stacks of eight cuts (run 17), and the lanes through the M7 straps over them onto their own M6 straps.

Variants
--------

At the workload's power (1x) against the top's share of 2.0%; ``ramN`` is ``u_staging_ramN``. The M6 and M7 counts are the tracks across or over the spine that a supply shape comes within 48 nm of anywhere, a geometric estimate.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - VDD
     - VSS
     - M6 tracks closed (of 3,911)
     - M7 tracks touched (of 1,106)
   * - base
     - run 18's grid
     - 2.13% (ram0)
     - 2.56% (ram3)
     - 964
     - 103
   * - v1
     - 25-row stacks over the top memories and their halo (``MEMORY_STACK_ROWS=25``)
     - 1.89%
     - 2.31%
     - 1,688
     - 103
   * - v7
     - 25-row stacks everywhere (``STACK_ROWS=25``)
     - 1.87%
     - 2.30%
     - 2,614
     - 103
   * - v5
     - M5 straps at 1.35 um pitch
     - 1.80%
     - 2.21%
     - 964
     - 209
   * - v3
     - M7 over the lanes at 1.5 um pitch
     - 2.10%
     - 2.54%
     - 964
     - 103
   * - c1
     - v5 and v1
     - 1.68%
     - 2.08% (ram2)
     - 1,688
     - 209
   * - c4
     - M5 straps at 0.9 um pitch and v1
     - 1.60% (ram1)
     - 1.97% (ram2)
     - 1,688
     - 308
   * - c5
     - c4 and v3
     - 1.57% (ram1)
     - 1.94% (ram2)
     - 1,688
     - 308

More cuts help only over the memories: 25 rows everywhere (v7) gains 0.01 points over 25 rows on the memories alone (v1) and closes 926 more M6 tracks. The denser M5 is the larger lever, since it doubles or triples the stacks and the M2-to-M5 and M4-to-M5 crossings without closing an M6 track. Only c4 and c5 bring both rails under 2.0% in the early script, and c4 leaves 0.2 mV on VSS. M7 straps over the memories and wider memory halos gave no valid grid: pdngen dropped the top grid's stacks where the memory grids' shapes met them, and the drop rose to 10% and more.

Under sign-off's workload power the lanes set both rails (``scripts/ir_scaled.tcl``, its figures at 1.25 times, with the lane's own drop added for the sum):

.. list-table::
   :header-rows: 1

   * - variant
     - top VDD at 1.25 times (limit 2.5%)
     - top VSS at 1.25 times (limit 2.5%)
     - lane and top, VDD and VSS (limit 3.0%)
   * - base
     - 2.89% (``u_lane2``)
     - 3.06% (``u_staging_ram3``)
     - 3.25%, 3.46%
   * - c4
     - 2.87% (``u_lane2``)
     - 2.92% (``u_lane1``)
     - 3.23%, 3.32%
   * - c5
     - 2.60% (``u_lane0``)
     - 2.62% (``u_lane1``)
     - 2.96%, 3.02%

Base, c4 and c5 were built with ``scripts/grid_variant.tcl``, and base reads 2.13% and 2.56% as the database does when read as it is. The other variants were built with the same commands from copies of the script before it was committed; v1, v7, v5, v3 and c1 are its settings above.

Conclusion
----------

The spine reaches the share with denser M5 and full stacks over the memories (c4), but under the workload's power the lanes, each drawing 47.7 mW, then set both rails at about 2.3%. The denser M7 over the lanes (c5) takes them to 2.08% and 2.10%, still over the share, and leaves the summed drop at 2.96% on VDD and 3.02% on VSS against 3.0%. The grid change for the next full run is c5, and the lanes' feed needs a further step, a finer M7 pitch over them or more supply pins on the lane. Its cost falls on M5 over the spine: about 945 of its 1,475 tracks are closed against about 315 today, and M5 is the lowest free vertical layer over the memories. None of this has been routed or checked with the deck. (Run 21 later routed c5 globally on a full run's tree-stage database and found 46,020 of overflow: see ``21_top_next_trial.rst``.)
