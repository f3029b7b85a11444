Run 30: the top on the RTL whose write wait no bus input loads
==============================================================

After run 29 the register file changed again: a write's wait is now counted from ``launch_pending`` by a counter that no bus input loads, and its data is sampled when that counter reads 0 (commit ``7c0cf30``). Run 29's wait rested on ``phase_count``, loaded from the bus decode at the address-phase edge, so a fall of ``hresetn`` inside that edge's capture window could leave the count at 0 while ``launch_pending`` and the address-phase flops took the write, which then launched at the next edge with the previous write's data. The top was therefore synthesised again (51,140 cells, against 51,169) and laid out from synthesis with ``make sju-final THREADS=8 SJU_ECO=none``, on run 26's lane views, with the flow and floorplan of runs 28 and 29 (die 450.63 x 250.29 um, 112,788 um2). Run 29's build folder was set aside, so every stage ran from synthesis. The SDC's comments changed with the register file, so the floorplan and later stages would have run again in any case.

Stages
------

.. code-block:: text

   1_synth: 48 s
   2_floorplan: 15 s
   3_pdn: 120 s
   4_global_place: 54 s
   timing detail_place: setup WNS -25.8 ps, TNS -739.9 ps, hold WNS 0.0 ps
   5_detail_place: 558 s
   6_1_tree: 50 s
   timing 6_cts.before_repair: setup WNS -337.5 ps, TNS -95805.3 ps, hold WNS -89.7 ps
   [INFO RSZ-0032] Inserted 1569 hold buffers.
   timing 6_cts: setup WNS -70.7 ps, TNS -12559.9 ps, hold WNS 0.0 ps
   6_cts: 1444 s
   timing 7_1_global_route.before_repair: setup WNS -83.9 ps, TNS -27570.5 ps, hold WNS -22.1 ps
   [INFO RSZ-0034] Found 99 slew violations.
   [INFO RSZ-0038] Inserted 128 buffers in 74 nets.
   timing 7_1_global_route: setup WNS -121.6 ps, TNS -37587.0 ps, hold WNS -10.1 ps
   7_1_global_route: 393 s
   7_2_detail_route: 5488 s
   7_3_eco: left out (SJU_ECO=none); the detailed route stands
   timing final: setup WNS -158.1 ps, TNS -57596.1 ps, hold WNS -25.0 ps
   8_final: 144 s
   prefix_def_vias: 25 vias renamed with mayfly_sju_, 151914 references
   8_gds: 17 s

The global route has no overflow (1,183,044 um of wire). The detailed route reached zero violations in its 26th iteration (35,948 after the first, 10,969, 9,545, 1,650, 706, then 375 by the 12th, 172 by the 20th, 7 at the 24th and 25th) in 5,488 s, with a peak of 29.4 GB; the routed wire is 1,069,948 um. The ECO round (about three and a half hours on run 28) did not run, as for run 29: the final database is the detailed route as it stands.

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``)
     - run 29
     - run 30
   * - cells after synthesis
     - 51,169
     - 51,140
   * - setup and hold after the tree
     - -94.7 ps, met
     - -70.7 ps, met
   * - hold buffers at the tree
     - 4,955
     - 1,569
   * - setup at global route, TNS
     - -122.4 ps, -35,580 ps
     - -121.6 ps, -37,587 ps
   * - hold at global route
     - -16.5 ps
     - -10.1 ps
   * - detailed route
     - 43 iterations, 8,343 s
     - 26 iterations, 5,488 s
   * - final stage: setup, TNS, hold
     - -159.4 ps, -44,999 ps, -23.6 ps
     - -158.1 ps, -57,596 ps, -25.0 ps

The two netlists differ in a few dozen cells of the register file; the spread between them (hold buffers at the tree, the detailed route's iterations) is that of placements of one netlist, and setup is again decided by the transfer queues' read path.

Sign-off
--------

``signoff run signoff/mayfly_sju.toml --record -j 10`` on that database (commit ``7c0cf30`` with run 29's pending rows) gives SIGNOFF OPEN with 26 checks passed: ir, slack and electrical are open on their pending rows, and nothing else fails. It wrote run 30's figures to ``runs/signoff.csv``. The run took 40 minutes (drc last, at 2,380 s).

.. code-block:: text

   fail setup/func/SS: -0.15057 ns, u_dispatcher/u_feed_a/occupancy[1]$_SDFF_PN0_/QN to u_dispatcher/job_active$_SDFF_PN0_/D; 817 of 27502 endpoints miss
   fail output_setup/func/SS: -0.029641 ns, u_egress/g_data[5].u_slice/read_select[0]$_SDFFE_PN1P_/QN to m_r_tdata[232]; 27 of 415 endpoints miss
   fail hold/func/SS: -0.005739 ns, u_bist_controller/finished[4]$_SDFFE_PP0P_/QN to u_dispatcher/u_feed_b/entry[466]$_DFF_P_/SI; 5 endpoints miss
   fail hold/func/TT: -0.018674 ns, the same path; 16 endpoints miss
   fail hold/func/FF: -0.024203 ns, u_bist_controller/u_descriptor_engine/element[2]$_SDFFE_PP0P_/QN to u_dispatcher/u_feed_b/entry[918]$_DFF_P_/SI; 198 endpoints miss
   (hold in the shift mode: the same figures)
   fail slew/func/SS: 364 pins over; worst u_merge/_6124_/A 0.6043 ns (at most 0.32); 49 at TT, 33 at FF
   fail capacitance/func/SS: 2 pins over; worst u_dispatcher/u_queues_b/queue[0].u_queue/_3676_/Y 28.76 fF (at most 23.04)
   fail drop/VDD: 2.2556 % (at most 2), 14.2 mV at u_lane2
   fail drop/VSS: 2.4417 % (at most 2), 15.4 mV at u_staging_ram3/u_macro
   pass slew/func/TT (clocks): 39.788 ps (at most 60), 0 of 12534 pins over
   pass port_skew/func/SS/core_clk: 0.028086 ns (at most 0.044445); TT 21.1 ps, FF 24.5 ps
   pass levels: mayfly_lane: build/signoff/mayfly_lane_release/report.json says PASS

Setup is met at TT (+23.0 ps) and FF (+63.6 ps). The worst setup path ends in a NOR2x1 that drives 10.7 fF at 151 ps of slew into ``job_active``, and the next four run from ``job_active`` into the operand feed's split clock-gate enables: a driver that the ECO round's repair on extracted wires would size, on the long paths that runs 27 to 29 name. Hold misses end in the operand feeds' scan inputs, fed from the BIST controller; the shift mode's ``core_rst_n`` miss of run 29 is gone. Routing, drc (no judged marker), lvs, equivalence, crossings, clocks, the 16 bench items, coverage (99.06% of lines, 98.55% of branches), mutants (30 of 30, 18 of 20 of control), power (269.2 mW on the workload) and the 24 gate-level runs pass. The IR figures rest on the SRAM power estimates, and every timing figure on the typical-only SRAM views.

Against run 29 (the previous register file, the same flow, also without the ECO round), setup is 8.8 ps better at SS on 817 endpoints against 1,084, the six clock pins of run 29 that read 62.9 ps of slew at TT now read at most 39.8 ps, so the clocks check passes, port skew is 28.1 ps against 32.9 ps, and hold at FF is 1.4 ps worse (-24.2 against -22.8 ps).

``--release`` was not run: the open items bar it.

The lane's sign-off on this RTL
-------------------------------

The lane's layout (run 26) is unchanged, but its release report lists every RTL file and the bench among its inputs. ``signoff run signoff/mayfly_lane.toml --release -j 4 --out build/signoff/mayfly_lane_release`` on commit ``7c0cf30`` gives SIGNOFF PASS with 29 checks, its record check included: the write keeps eight wait states, so the bench's figures are those of run 29's record (peak start 255.3 ns).

Own checks
----------

- ``make scan-shift``: all 48 chains of the unit (32,206 flops) pass on run 30's final netlists; ``make bist-gates``: all 42 macros pass.
- ``scripts/slvt_share.tcl`` on the final database: 25.96% (17,547 of 67,588 cells), under 28%.
- ``make handoff HANDOFF_DIR=build/handoff_run30``: 20 files, each view checked for its own corner. Mean register clock arrival in the unit's views: ``core_clk`` 540.9, 413.8 and 341.1 ps, ``hclk`` 74.1, 56.0 and 46.0 ps at SS, TT and FF.
- ``make sju-image-units``: ``doc/images/mayfly_sju_routed.png``.
- ``make flat-timing FLAT_OUT=build/own_checks/flat_timing_run30``, on sign-off's netlists and parasitics of run 30 and of lane run 26, fails all four runs:

  .. code-block:: text

     func-SS   setup: WNS -176.4 ps, 1668 endpoints failing; worst across a lane boundary -176.4, ending in a lane -176.4
               hold:  WNS -5.7 ps, 5 endpoints failing; worst across a lane boundary 6.7, ending in a lane 24.2
     func-FF   setup: WNS 74.6 ps
               hold:  WNS -24.2 ps, 378 endpoints failing; worst across a lane boundary -19.4, ending in a lane 8.0
     shift-SS  setup: WNS 620.7 ps; hold: WNS -5.7 ps, 5 endpoints failing
     shift-FF  setup: WNS 754.2 ps; hold: WNS -24.2 ps, 378 endpoints failing

  The worst setup path runs from a transfer queue's ``read_turn`` into lane 3's input clock-gate enable. The worst hold path across a lane boundary runs from lane 3's result outputs into the merge's staging write data (-19.4 ps at FF, against -9.8 ps on run 29) and ends in the top; hold ending in a lane reads +8.0 ps at FF, the lane's repair margin.
- ``make ir-scaled IR_OUT=build/own_checks/ir_scaled_run30 SIGNOFF_LANE_OUT=build/signoff/mayfly_lane_release`` at 1.25 times sign-off's workload power (269.25 mW for the unit; estimates on the SRAM power figures): the lane passes (VDD 0.35%, VSS 0.39% against 0.50%); the top fails (VDD 2.83% at ``u_lane2``, VSS 3.03% at ``u_staging_ram3``, against 2.5%), and lane and top added read 3.18% and 3.42% against 3.0%. Its first attempt, with the default lane report folder, stopped before any figure, since that report (commit ``ef0bd38``) is older by date than ``signoff/mayfly_lane.toml`` in this checkout; the check compares dates, not contents.
- ``make hresetn-assert`` passes on this register file and ``make hresetn-assert-selftest`` fails each of its four bad register files, the one of run 29 among them.
