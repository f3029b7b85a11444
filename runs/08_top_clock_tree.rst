Run 08: top clock tree on the routed lane's views
=================================================

The top was placed with the floorplan of run 06d (spine memory rows 6 um apart) on the views of the routed lane (run 07), and its clock tree was built with ``make sju-final SJU_THREADS=8`` in two stages, ``6_1_tree`` and ``6_cts``. Trial trees were built from the same placement in a scratch folder.

Diagnosis
---------

With the tree builder alone, the port strips' registers arrived 150 to 250 ps after the spine's (650 to 815 ps against 490 to 580 ps at SS). The operand inputs have no minimum input delay against the registers' mean arrival, so their hold missed by 140 ps, and hold repair stopped at its buffer limit:

.. code-block:: text

   timing 6_cts.before_repair: setup WNS -165.9 ps, TNS -18590.9 ps, hold WNS -139.6 ps
   [ERROR RSZ-0060] Max buffer count reached.

The strips are 8 and 6 um wide and 242 um tall, at the far ends of the die from the clock pin. Tried in turn:

* Delay buffers ahead of early leaves, up to the 90th or 97th percentile of the leaves' arrival: the percentile landed on the spine, so nothing moved, and the setup WNS fell to -315 ps.
* Smaller sink clusters: worse, -319 ps.
* Each strip's sinks behind one buffer of their own, as a branch that the builder balances by its insertion delay: strips 45 to 80 ps behind the spine, hold -61 ps, but still 5,270 hold buffers and a west strip too full to legalize (DPL-0036). Four such branches instead of two spread the spine from 514 to 708 ps.

Fix
---

Each strip's branch is taken off the tree and, like each lane's clock pin, fed from the clock port through a buffer at the port, one where the feed turns from the spine, and one at the branch. In a second session, which reads the feeds' wires (the session that creates them estimates them without wire), the rest of the tree is held back behind delay buffers at its root until its registers come 30 ps after the strips' at FF, and each lane's feed gets delay buffers until its clock pin arrives at the registers' mean less the lane's own latency (234.6 ps at SS). Clock gates are swapped to their SLVT twins.

.. code-block:: text

   clock tree: root held back by 2 delay buffers, strips 281.2 ps, the rest 311.9 ps at FF
   clock tree: u_lane0 clock pin 258.8 ps, its registers about 493.4 ps, the top's registers 487.6 ps
   clock tree: u_lane3 clock pin 273.2 ps, its registers about 507.8 ps, the top's registers 487.6 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder alone
     - strips fed from the port
   * - hold endpoints failing before repair
     - about 2,000
     - 1,008
   * - hold buffers
     - 5,270 (placement failed)
     - 3,055
   * - setup WNS after repair, SS
     - -36.8 ps (trial, before hold repair)
     - -124.3 ps
   * - hold WNS after repair
     - not reached
     - -3.5 ps

The remaining setup misses are the result-ready port (``m_r_tready`` to the egress read selects, -124.3 ps), whose capture registers in the east strip now sit ahead of the mean, and the dispatcher's clock-gate enables (a 26-level path from the feed occupancy, whose gate clock arrives 200 ps ahead of its launch). All figures use placement parasitics and the typical-only SRAM views, and are estimates.
