Run 07: lane clock tree, routing, GDS and full sign-off
========================================================

The lane was taken from the placement of run 04 through its clock tree, global and detailed routing, fill and GDS with ``make lane-final lane-abstract THREADS=8``, and signed off with ``signoff run signoff/mayfly_lane.toml -j 4``.

Clock tree
----------

The first tree hung each memory's clock pin on the nearest leaf of the tree, which could be a leaf behind a clock gate. The gate-level BIST of the project showed it: 28 of the 42 memories failed BIST and saw no access, and the clock roots of seven value banks a lane had moved from ``core_clk`` to gated trees (``u_bank_a1`` on ``u_converter.operand[0].u_bank_gate.u_icg``). Memories now go only on leaves whose path back to the port passes buffers and inverters.

The lane's clock gates feed from the handshake inputs, and their clock arrives a gated subtree ahead of the registers (the gate at 175 ps, the registers at 350 ps). With 60% of the period outside, ``in_b_valid`` to ``u_input_b.u_main_gate.u_icg/ENA`` missed by 62.5 ps. The handshakes (``in_a_valid``, ``in_b_valid``, ``out_ready``) come straight from top flops beside the pin edge, so they now keep 40% outside, and the clock gates are swapped to their SLVT twins, whose enable setup is 35 ps in place of 60 ps.

Routing
-------

Global routing ended with no overflow. Detailed routing went from 12,093 violations in its first pass to none in 37 minutes.

The first full sign-off found 16,503 M2 and 1,074 M3 minimum-area errors and nine wires missing from the GDS:

.. code-block:: text

   fail rules/Min_Area/M2: 16503 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage now writes the database, DEF and netlist before extraction, and the routing and LVS checks pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS after clock tree repair, placement parasitics
     - 0 (worst +29.9 ps)
   * - hold WNS in the flow after detailed routing, extracted
     - -10.4 ps
   * - global-route overflow
     - 0
   * - detailed-route violations
     - 0
   * - mean register clock latency (views)
     - SS 234.6 ps, TT 177.2 ps, FF 144.5 ps
   * - die
     - 177.55 x 103.14 um

Sign-off
--------

Passed: lock, placement, grid, size, structure (48 unread coordinate bits allowed), design, LVS, parasitics, electrical, corners, equivalence, crossings, bench, power, RTL, exceptions, constraints, SDC and coverage. Failed:

.. code-block:: text

   fail hold/func/FF: -0.008649 ns (at least 0), bank_a_write_data[110]$_DFF_P_/QN to u_bank_a3.u_macro/wd_in[14]; 43 of 10488 endpoints miss
   fail port_skew/func/SS/core_clk: 0.054041 ns (at most 0.044445), bist_done$_SDFF_PN0_/CLK at 0.3465, mean 0.2925
   fail slew/func/TT: 157.71 ps (at most 60), bist_done$_SDFF_PN0_/CLK; 5 of 4921 pins over
   fail drop/VDD: 0.57302 % (at most 0.4), 3.61 mV at clkbuf_2_0_0_u_join_datapath.u_gather.current_clk
   fail drop/VSS: 0.45127 % (at most 0.4), 2.84 mV at u_bank_a0.u_macro

The hold misses are memory write-data pins, whose hold comes from the typical-only views, so they are estimates. The slew and port-skew misses sit on one leaf that carries three B banks' clock pins up to 56.9 um away (``u_bank_b0`` at 454.6 ps against 263.3 ps for the registers). The IR drop is measured with the lane fed over its M6 pins only. A hold repair on the routed database was tried as a stage of its own and abandoned: without the global router's guides, the incremental detailed route reported 684,954 violations.

The fixes need another pass from the clock tree: a buffer of its own for each memory's clock pin, a larger hold margin for the memories' write data in the flow, and denser M5 straps. They are listed in ``signoff/pending``.
