Run 29: the top on the RTL whose writes wait for the synchronized hresetn
=========================================================================

After run 28 the register file changed once more: a write now holds its data from the first edge of its data phase and launches only when the synchronized ``hresetn`` shows the port high at the edge after that one (commit ``adf1322``). Run 28 laid out the RTL before that change, so the top was synthesised again (51,169 cells, against 51,072) and laid out from its floorplan with ``make sju-route THREADS=8``, on run 26's lane views, with the flow and floorplan of run 28 (die 450.63 x 250.29 um, 112,788 um2). Run 28's build folder was set aside, so every stage ran from synthesis.

Stages
------

.. code-block:: text

   1_synth: 64 s
   2_floorplan: 14 s
   3_pdn: 131 s
   4_global_place: 62 s
   timing detail_place: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
   5_detail_place: 406 s
   6_1_tree: 56 s
   timing 6_cts.before_repair: setup WNS -350.0 ps, TNS -91028.1 ps, hold WNS -70.6 ps
   [INFO RSZ-0032] Inserted 4955 hold buffers.
   timing 6_cts: setup WNS -94.7 ps, TNS -21475.8 ps, hold WNS 0.0 ps
   6_cts: 1400 s
   timing 7_1_global_route.before_repair: setup WNS -150.5 ps, TNS -60738.7 ps, hold WNS -43.1 ps
   [INFO RSZ-0034] Found 108 slew violations.
   [INFO RSZ-0038] Inserted 156 buffers in 87 nets.
   timing 7_1_global_route: setup WNS -122.4 ps, TNS -35580.2 ps, hold WNS -16.5 ps
   7_1_global_route: 728 s

The global route has no overflow (1,194,586 um of wire). The worst setup paths are those of runs 27 and 28: after the tree the operand feeds' split clock-gate enables (43 to 45 levels), at global route the transfer queues' entries behind their read path (34 levels).

.. list-table::
   :header-rows: 1

   * - figure (SS, ``func``)
     - run 27
     - run 28
     - run 29
   * - setup and hold after the tree
     - -111.3 ps, -31.7 ps
     - -189.9 ps, met
     - -94.7 ps, met
   * - hold buffers at the tree
     - 194
     - 4,785
     - 4,955
   * - setup at global route, TNS
     - -157.6 ps, -77,578 ps
     - -225.6 ps, -199,133 ps
     - -122.4 ps, -35,580 ps
   * - hold at global route
     - -30.3 ps
     - -8.2 ps
     - -16.5 ps

Runs 28 and 29 share the floorplan and differ in 97 cells of the register file, yet run 29 reads 103 ps less setup at global route. Placements of this netlist spread that far on the same paths, so these figures do not rank the flows; the queues' read path decides setup, as run 28's record says.

Detailed route
--------------

``make sju-route THREADS=8`` went on to the detailed route, which reached zero violations in its 43rd iteration (36,100 after the first, 11,663, 10,184, 1,765, 836, then 435 by the 21st, 149 by the 34th and 1 from the 39th to the 42nd) in 8,343 s, with a peak of 29.6 GB. The routed wire is 1,069,787 um.

Final database without the ECO round
------------------------------------

The ECO round (extraction, repair, and every signal net routed again from a fresh global route) took about three and a half hours on run 28 and did not fit this session beside the sign-off, so ``make sju-final THREADS=8 SJU_ECO=none`` made the final database from the detailed route as it stands: the flow's final stage (178 s) and the GDS, with the top's 25 vias renamed (18 s).

.. code-block:: text

   7_3_eco: left out (SJU_ECO=none); the detailed route stands
   timing final: setup WNS -159.4 ps, TNS -44998.6 ps, hold WNS -23.6 ps

Sign-off
--------

``signoff run signoff/mayfly_sju.toml --record -j 10`` on that database (commit ``adf1322`` with the pending rows of run 28) gives SIGNOFF FAIL with 24 checks passed: clocks and levels fail, and ir, slack and electrical are open on their pending rows. It wrote run 29's figures to ``runs/signoff.csv``.

.. code-block:: text

   fail setup/func/SS: -0.15938 ns, u_dispatcher/u_jobs/read_pointer[1]$_SDFFE_PN0P_/QN to u_dispatcher/u_queues_a/queue[1].u_queue/bank[1].entries[346]$_DFF_P_/D; 1084 of 27502 endpoints miss
   fail output_setup/func/SS: -0.017119 ns, u_egress/g_data[4].u_slice/entries[0][9]$_DFFE_PP_/QN to m_r_tdata[169]; 21 of 415 endpoints miss
   fail hold/func/TT: -0.007928 ns, ...u_queues_a/queue[1].u_queue/count[3]$_SDFF_PN0_/QN to u_dispatcher/u_queues_a/current_queue$_SDFFE_PN0P_/SI; 15 endpoints miss
   fail hold/func/FF: -0.02282 ns, u_descriptor_ram/valid[70]$_SDFFE_PP0P_/QN to u_dispatcher/u_feed_b/tag[6]$_DFF_P_/SI; 211 endpoints miss
   fail hold/shift/SS: -0.024903 ns, core_rst_n to u_reset_sync/u_sync/meta$_DFF_P_/D; 1 endpoint misses
   fail slew/func/SS: 423 pins over; worst u_merge/_4725_/B1 0.6223 ns (at most 0.32); 63 at TT, 34 at FF
   fail capacitance/func/SS: 2 pins over; worst u_dispatcher/u_queues_b/queue[0].u_queue/_3722_/Y 25.27 fF (at most 23.04)
   fail drop/VDD: 2.2562 % (at most 2), 14.2 mV at u_lane2
   fail drop/VSS: 2.4459 % (at most 2), 15.4 mV at u_staging_ram3/u_macro
   fail slew/func/TT (clocks): 62.872 ps (at most 60), u_dispatcher/u_queues_a/queue[1].u_queue/bank[0].entries[67]$_DFF_P_/CLK; 6 of 12534 pins over
   pass port_skew/func/SS/core_clk: 0.032944 ns (at most 0.044445); TT 26.6 ps, FF 28.1 ps
   fail levels: mayfly_lane: build/signoff/mayfly_lane_release/report.json says PASS, but changed since: rtl/mayfly_regfile.sv

Setup is met at TT and FF, and hold at SS in the functional mode. The levels check failed because the lane's release report lists every RTL file and the bench among its inputs, and ``rtl/mayfly_regfile.sv`` changed after it. Routing, drc (no judged marker), lvs, equivalence, crossings, the 16 bench items, coverage, mutants and the 24 gate-level runs pass. The IR figures rest on the SRAM power estimates.

Against run 28's interim sign-off of its detailed route (the previous register file), setup is 88 ps better at SS (-159.4 against -247.2 ps) on a third of the endpoints, port skew now passes (32.9 against 86.5 ps), and hold at FF is worse (-22.8 against -6.1 ps), since no ECO round repaired it on extracted wires in either run.

Own checks
----------

- ``make scan-shift``: all 8 lane chains and all 48 chains of the unit (32,206 flops) pass on run 29's final netlists; ``make bist-gates``: all 42 macros pass.
- ``scripts/slvt_share.tcl`` on the final database: 25.28% (17,308 of 68,469 cells), under 28%.
- ``make handoff HANDOFF_DIR=build/handoff_run29 THREADS=4``: 20 files, each view checked for its own corner.
- ``make sju-image-units``: ``doc/images/mayfly_sju_routed.png``.
- ``make flat-timing FLAT_OUT=build/own_checks/flat_timing_run29``, on sign-off's netlists and parasitics of run 29 and of lane run 26, fails all four runs:

  .. code-block:: text

     func-SS   setup: WNS -202.7 ps, 2319 endpoints failing; worst across a lane boundary -202.7, ending in a lane -202.7
               hold:  WNS -8.7 ps, 1 endpoint failing; worst across a lane boundary 20.4, ending in a lane 24.2
     func-FF   setup: WNS 84.3 ps
               hold:  WNS -22.8 ps, 313 endpoints failing; worst across a lane boundary -9.8, ending in a lane 8.0
     shift-SS  setup: WNS 663.3 ps; hold: WNS -34.7 ps, 2 endpoints failing
     shift-FF  setup: WNS 770.7 ps; hold: WNS -22.8 ps, 314 endpoints failing

  Hold ending in a lane reads +8.0 ps at FF and +24.2 ps at SS, so the lanes' inputs meet hold in the flat hierarchy, at the 8 ps margin of the lane's repair; the misses end in the top.
- ``make ir-scaled IR_OUT=build/own_checks/ir_scaled_run29`` at 1.25 times sign-off's workload power (270.37 mW for the unit; estimates on the SRAM power figures): the lane passes (VDD 0.35%, VSS 0.39% against 0.50%); the top fails (VDD 2.83% at ``u_lane2``, VSS 3.05% at ``u_staging_ram3``, against 2.5%), and lane and top added read 3.18% and 3.44% against 3.0%. Its first attempt stopped before any figure, since the lane's sign-off report was older than ``signoff/mayfly_lane.toml`` in this checkout; it ran after the lane's sign-off below.

The lane's sign-off on this RTL
-------------------------------

The lane's layout (run 26) is unchanged, but its sign-off runs the unit bench and lists every RTL file among its inputs. ``signoff run signoff/mayfly_lane.toml --release`` on commit ``adf1322`` gave SIGNOFF FAIL with 28 checks passed: only its record check failed, on ``bench_peak_start_ns: 255.3, recorded as 226 (within 4.52)``. The register file's writes now take three more wait states, so the bench's descriptor writes end about 29 ns later. ``--record`` (commit ``ef0bd38``) then gave SIGNOFF PASS with 28 checks and wrote the lane's new bench figures and power (47.7353 mW against 47.721 mW) to ``runs/signoff.csv``. ``--release`` after it gives SIGNOFF PASS with 29 checks, the record check included. ``signoff run signoff/mayfly_sju.toml --only levels --out build/signoff/mayfly_sju_levels`` then passes.
