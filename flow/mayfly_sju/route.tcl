source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/final.tcl
source flow/lib/top_session.tcl
source flow/mayfly_sju/setup.tcl
set flow_scan_free 1
set ::clock_tree_built 1

set step $::env(STEP)
set previous [dict get {global 6_cts detail 7_1_global_route final 7_3_eco} $step]
open_top_stage $build_dir/$previous.odb $repair_corners $sdc_func
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set route_iterations 30
set route_allow_congestion 1
set route_end_iteration 64

# Repair on the global-route parasitics, after the shared stage's route. Its first setup pass covers about a
# thousand endpoints and moved one or two a second without end (run 12), so it is bounded in iterations.
if {$step eq "global"} {
  # The shared stage gives every layer one adjustment; the top's overflow stands on M6 over the spine's memory
  # rows, the only horizontal layer above them, while M6 and M7 carry a sixth and a quarter of their tracks
  # (run 13, V1). Each layer takes its own adjustment before the same global route.
  rename set_global_routing_layer_adjustment grt_layer_adjustment
  proc set_global_routing_layer_adjustment {layers adjustment} {
    foreach {layer value} $::route_layer_adjustments {
      grt_layer_adjustment $layer $value
    }
  }
  global_route_stage 7_1_global_route $route_adjustment $route_iterations $route_allow_congestion 0
  # Slew and load repair reads placement estimates: on the global route's parasitics every repeater sent the
  # router back over its dirty nets (mazeRouteMSMD under ensureWireParasitic), and the first pass had not ended
  # after 25 minutes in run 13 nor after 20 in run 14. Its changes are routed at once.
  # Timing is repaired in the ECO stage on extracted wires, not here: setup repair on the route's parasitics
  # stalled in the same loop on E3b (no progress line in 35 minutes), and where it ended (run 15, -779.6 to
  # -312.6 ps) the incremental reroute took the gain back (-527.9 ps). Hold is repaired at the tree and in the ECO
  # stage; a hold pass here made both worse on run 15 (-681.3 ps of setup and -151.9 ps of hold at the stage's
  # end, against -527.9 and -91.9 ps without it).
  global_route -start_incremental
  # 20% under the slew limit and 10% under the load limits (percent): run 21b's global route read 139 slew pins
  # on its own parasitics after this repair on placement estimates
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -allow_congestion -congestion_report_file [report_file 7_1_global_route.incremental_congestion.rpt]
  check_placement -verbose -report_file_name [report_file 7_1_global_route.placement.rpt]
  global_connect
  estimate_parasitics -global_routing
  report_stage_timing 7_1_global_route
  save_stage 7_1_global_route
}

if {$step eq "detail"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detail_route_stage 7_2_detail_route $route_end_iteration
  save_stage 7_2_detail_route
}

if {$step eq "final"} {
  final_stage $design_name
}

# the functional mode as signed off, with the test controls held low
set flow_scan_free 0
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing $step.func
