MAYFLY-SJU integration notes
============================

MAYFLY-SJU is delivered as one hard macro, ``mayfly_sju``, that the accelerator places 16 times. This page lists what the accelerator's top-level team needs to place, connect, time and power it. The ports and registers are defined in the interface reference. Measured figures name their run: top run 12 (routed, not signed off) and lane run 10 (signed off after its hold ECO).

Views
-----

``make handoff`` writes the GDS, the abstract, the timing models for SS, TT and FF, the netlists with and without supply pins, the parasitics and the constraints of both modes into one folder. The hand-off reference lists each file, the run it comes from and what it leaves out. The lane's abstract and timing models are part of the package, because the unit's timing model stops at the lanes' views.

Every timing figure rests on the SRAM macros' typical-only Liberty views, which carry 10% derates, and is an estimate.

Outline and pins
----------------

The measured figures on this page come from run 18, the routed top of this release's RTL (run 17's layout after a second ECO round), which is not signed off (``signoff/pending``); rows that still give run 17's figures say so (run 18 keeps run 17's clock tree and moves 327 of its cells). Where a figure is still run 12's, on the RTL before the full-rate intake, the row says so. Run 17's outline is 450.468 x 250.29 um (112,748 um2), its west and east pins keep the spans below, and its south pins, 96 of them for the 48 scan chains among them, spread under its 60.75 um spine from 196.86 to 255.61 um. Run 17's port pins reached 0.3 um in from the edge and met the edge straps' via stacks and foot on the west and south edges (136 routing shorts and one LVS short at sign-off); run 18's ECO stage cuts every signal pin back to 0.15 um, and its routing, LVS and DRC pass.

Run 12's unit was 450.522 x 250.29 um (112,761 um2), 1.80 to 1, with its origin at the lower left corner, as is run 17's. The abstract obstructs M1 to M9 over the whole outline. Signal pins sit on the die edge, 0.15 um deep in run 18 (0.3 um in runs 12 and 17), on M4 and M6 on the west and east edges and on M5 and M7 on the south edge. Positions below are measured along the edge from the lower left corner in the routed DEF of run 12.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um)
   * - west
     - ``s_b_tvalid``, ``s_b_tready``, ``s_b_tlast``, ``s_b_tkeep[63:0]``, ``s_b_tdata[511:0]``
     - 0.11 to 125.05
   * - west
     - ``s_a_tvalid``, ``s_a_tready``, ``s_a_tlast``, ``s_a_tkeep[63:0]``, ``s_a_tdata[511:0]``
     - 125.24 to 250.19
   * - east
     - ``m_r_tvalid``, ``m_r_tready``, ``m_r_tuser[15:0]``, ``m_r_tlast``, ``m_r_tkeep[63:0]``, ``m_r_tdata[511:0]``
     - 75.23 to 175.07
   * - south
     - ``scan_in[47:0]``, ``scan_out[47:0]``
     - 211.79 to 226.90
   * - south
     - ``scan_en``, ``scan_mode``, ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``
     - 227.10 to 237.80
   * - south
     - ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - 238.03 to 244.72

The operand ports face the HBM crossbar stop on the west and the result port faces the receiving neighbour on the east. The north edge has no pins.

Clocks
------

``core_clk`` (888.9 ps) and ``hclk`` (2.5 ns) are asynchronous and need no phase relation. The insertion delay below is the mean clock arrival at the unit's registers, as the timing models see it.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - source
   * - ``core_clk``
     - 512.2 ps
     - 393.9 ps
     - 325.6 ps
     - unit views of run 17, no driver on the clock port
   * - ``hclk``
     - 66.4 ps
     - 50.9 ps
     - 42.1 ps
     - unit views of run 17
   * - ``core_clk``
     - 668.4 ps
     - 479.8 ps
     - 378.4 ps
     - sign-off of run 17, mean of the port registers, ``BUFx2_ASAP7_75t_R`` on the clock port
   * - ``hclk``
     - 100.4 ps
     - 71.5 ps
     - 55.3 ps
     - sign-off of run 17, mean of the port registers

The 16 units' clock trees are balanced by the accelerator. The unit's tree holds its port registers within 44.4 ps of their common mean (sign-off of run 17: 37.2 ps at SS, 29.8 ps at TT, 28.1 ps at FF). In scan shift both clocks run at 100 MHz from their own ports.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum low time
     - condition
   * - ``core_rst_n``
     - asserted and released at any time, synchronized inside on both edges
     - 24 ``core_clk`` cycles
     - ``core_clk`` running
   * - ``hresetn``
     - asserted at any time and synchronized inside, released synchronously to ``hclk`` and timed as an AHB-Lite input
     - 10 ``hclk`` cycles (25 ns)
     - ``hclk`` running

Each reset acts on its own domain only. The interface reference gives the state of the ports during each reset and the first transfer after it.

Port budgets
------------

The budgets are the specification's, stated against the mean clock arrival at the port registers, with minimum input and output delays of 0. The SDC of each mode sets them, with ``BUFx2_ASAP7_75t_R`` as driver and 5 fF as load on every port, 10 fF on the result port's outputs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_a_*``, ``s_b_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``m_r_*``
     - ``core_clk``
     - 578 ps on ``m_r_tready`` (65% of the period)
     - 578 ps on data, keep, user, last and valid
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - their chain's clock
     - 3 ns
     - 3 ns
   * - ``core_rst_n``
     - none
     - asynchronous
     -

In ``func`` the scan ports get the operand budget against their chain's clock and ``scan_en`` and ``scan_mode`` must be held low.

Keep-outs
---------

The unit routes signals on M1 to M7 and carries only its own power straps on M8 and M9, so no accelerator wire may cross its outline on M1 to M9. A bump pad may stand only over the unit's bump sites below, each on the rail that the unit gives it. Inside the unit the routing corridors, the channel between the lanes (11.87 um) and the north and south margins (16.01 and 16.13 um) are hard placement blockages of the unit's own, with no meaning outside it.

Power
-----

The grid, its layers and via stacks are described in the power grid reference. The accelerator connects its ``VDD`` and ``VSS`` bump pads to the unit's M9 straps, which are the unit's supply pins, at the 45 bump sites below. The static drop limit is 3% per rail at 1.25 times the peak workload's power, shared as 0.5% in the lanes and 2.5% at the top at that power. The margin note gives the measured figures.

Bump array
----------

The unit's bump sites form a 9 x 5 array of 50 um pitch, centred on the die. The south-west site is at (25.261, 25.145) um from the unit's lower left corner, and the north-east site at (425.261, 225.145) um. Column ``i`` and row ``j`` (from 0 at the south-west site) carry ``VDD`` where ``i + j`` is even and ``VSS`` where it is odd, so the four corner sites and the centre carry ``VDD``. Each pad is 16 um square and covers two or three M9 straps of its rail.

A unit placed at ``(x, y)`` without rotation sits on an accelerator bump grid of 50 um pitch with origin ``(X0, Y0)`` when ``x + 25.261 - X0`` and ``y + 25.145 - Y0`` are multiples of 50 um, and its rails match when the accelerator's site under the unit's south-west site is a ``VDD`` site. Units stepped by an even number of bump pitches in x plus y keep the same rail pattern, so 16 units fit an array at a step of 500 um in x (10 pitches, 49.478 um between units) and 300 um in y (6 pitches, 49.71 um between units). Because the array is centred and has odd column and row counts, a unit mirrored about either axis keeps the same sites and rails. Only the unrotated placement is checked for the two straps under each pad (``flow/mayfly_sju/power_sources.tcl``).

Test
----

The unit has 48 scan chains of at most 1,000 flops (32 through the lanes, 15 through the top's ``core_clk`` flops and one through its ``hclk`` flops). ``make scan-shift`` passes on every chain of the final netlists of run 17. The memory BIST of all 42 macros is started and read through the register file, and ``make bist-gates`` passes on the final netlists of run 17 with its lanes of run 10.
