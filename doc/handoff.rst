MAYFLY-SJU hand-off views
=========================

MAYFLY-SJU is handed to the accelerator's top-level team as one hard macro, ``mayfly_sju``, placed 16 times. ``make handoff`` writes every view of the package into one folder (``HANDOFF_DIR``, by default ``build/handoff``) from the closed databases of both levels, and lists the files with their checksums in ``MD5SUMS``. It builds no flow stage. Every input is checked before it is used: it must exist and be no older than the database that it was written from, and the rule stops otherwise. The views are generated, not committed.

The package is written from the routed top of run 30, its detailed route without the ECO round (``build/mayfly_sju/final``), and the signed-off lane of run 26 after its hold ECO (``build/mayfly_lane/final`` and the lane's views). The top is not signed off. Its misses are listed in ``signoff/pending`` and its margins in the margin note. The same command writes the final package once the closure runs end.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by, from
     - leaves out
   * - ``mayfly_sju.gds``
     - layout of the unit with the four lanes merged in, copied from the top's final stage
     - ``make sju-final``, top run 30, lane GDS of run 26
     - layouts of the SRAM macros, which the kit does not have (their cells are empty by name)
   * - ``mayfly_sju.lef``
     - abstract of the unit: outline 450.63 x 250.29 um, signal pins on M4 to M7, supply pins on M1, M2, M8 and M9, every routing layer obstructed
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session below
     - antenna figures
   * - ``mayfly_sju_SS.lib``, ``mayfly_sju_TT.lib``, ``mayfly_sju_FF.lib``
     - timing model of the unit at each corner, functional mode with the test controls free, so the shift arcs are present
     - ``write_timing_model``, one OpenROAD session a corner, on the final top with the lane views of the same corner and the top's extracted parasitics
     - power, and any path inside a lane beyond what the lane's own view holds
   * - ``mayfly_sju_clock_SS.txt`` and its TT and FF twins
     - mean clock arrival at the unit's registers for ``core_clk`` and ``hclk``, in ps
     - the same sessions
     -
   * - ``mayfly_sju.v``
     - gate netlist of the unit, the lanes as instances of ``mayfly_lane``
     - ``write_verilog`` on the final top database
     - supply pins, and the tap, decap and filler cells
   * - ``mayfly_sju.pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every instance
     - ``write_verilog -include_pwr_gnd``
     - nothing of the layout's instances
   * - ``mayfly_lane.v``, ``mayfly_lane.pg.v``
     - netlists of the lane, without and with supply pins
     - as for the unit, on the lane's final database (run 26 after the hold ECO)
     - as for the unit
   * - ``mayfly_sju.spef``
     - parasitics of the unit's own nets, one extraction corner that serves SS, TT and FF alike
     - the top's final stage (``extract_parasitics``)
     - the lanes' inner nets, which ``mayfly_lane.spef`` holds
   * - ``mayfly_lane.spef``
     - parasitics of one lane, the same for each of the four instances, one extraction corner for all three
     - the lane's final stage
     -
   * - ``mayfly_lane.lef``
     - abstract of the lane, signal pins on the spine-facing edge on M4 and M6, supply pins on the M6 straps
     - ``make lane-abstract``, lane run 26
     - antenna figures
   * - ``mayfly_lane_SS.lib``, ``mayfly_lane_TT.lib``, ``mayfly_lane_FF.lib``
     - timing models of the lane, without port drivers
     - ``make lane-abstract``, one session a corner, lane run 26
     - power
   * - ``mayfly_sju_func.sdc``, ``mayfly_sju_shift.sdc``
     - constraints of the functional and the scan-shift mode, copies of ``constraints/mayfly_sju.sdc`` and ``constraints/mayfly_sju_shift.sdc``
     - the repository
     -
   * - ``MD5SUMS``
     - checksum of every file above
     - ``make handoff``
     -

The package holds one set of parasitics for each level, not one a corner. The extraction rules of the kit (``rcx_patterns.rules``) hold a single process corner, so SS, TT and FF read the same SPEF and nothing in the wiring differs between corners. The corners differ in the cell and SRAM views only. Sign-off extracts again with its own via resistances and also gives all three corners the same file.

Notes on the views
------------------

Each timing model is written in an OpenROAD session that holds one corner alone, for the unit as for the lane, because a session with several corners gives every view the slow clock-to-output. ``make handoff`` checks this on both sets: each view must carry its corner's supply (0.63, 0.70 and 0.77 V) and the mean clock-to-output must fall from SS to TT to FF. On run 17 the unit's views give 710.3, 532.0 and 429.8 ps, and the lane's 394.5, 288.1 and 226.7 ps, at the lightest load. The check passes again on run 18's views; their figures were not printed.

The unit's views are written from a copy of the functional SDC in which the port drivers leave out the clock ports (``all_inputs -no_clocks``), because ``write_timing_model`` counts a clock port's driving cell into every arc. The data ports keep their ``BUFx2_ASAP7_75t_R`` drivers. The lane's views carry no port drivers at all.

The mean register clock arrival in the unit's views is 540.9 ps for ``core_clk`` and 74.1 ps for ``hclk`` at SS, 413.8 and 56.0 ps at TT, and 341.1 and 46.0 ps at FF (top run 30, the final stage's extraction, no driver on the clock port). Sign-off reads a mean of 549.0 ps for ``core_clk``'s port registers at SS on run 30 with the port's driver and its own extraction. Every figure rests on the SRAM macros' typical-only Liberty views and is an estimate.

Both SDC files source ``/opt/signoff/sdc.tcl`` from the sign-off command's installation. Its ``at_mean_arrival`` gives each port budget the clock with ``-reference_pin`` set to the register clock pin nearest the mean arrival, so the budgets count from the mean clock arrival at the port registers. A team without that command replaces each ``at_mean_arrival`` call with ``-clock core_clk`` or ``-clock hclk`` and adds the mean arrival above to each delay.

``make handoff`` also checks that the top's GDS holds the lane's layout: its cell ``mayfly_lane`` must be placed four times and hold the same instances, shapes and outline as the lane's own GDS. On run 17 it holds 520,111 instances and 373,613 shapes, as the lane's GDS does. The check passes on run 18's GDS too.

Checks of the hand-off rules
----------------------------

``make handoff-selftest`` gives each check a bad input and passes only when the check fails on it: a unit whose lane cells are empty (``tests/cases/gds_lane_empty.py``), a fast lane view that carries the slow view's delays, and a lane folder without its views.
