# Routing and finishing steps shared by the lane and the top.

# Global route with the tree's clocks propagated, then setup and hold repair on its parasitics and an incremental
# reroute of what repair changed. Overflow stops the stage unless the level allows it, and then its map is kept.
proc global_route_stage {stage adjustment iterations allow_congestion repair} {
  set_global_routing_layer_adjustment $::signal_layers $adjustment
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set allow [expr {$allow_congestion ? "-allow_congestion" : ""}]

  # The tree's double-spaced root nets make the router restart its iterations once per net where it is
  # congested, so they keep the default rule.
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations $iterations -congestion_report_file [report_file $stage.congestion.rpt] -verbose {*}$allow
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_stage_timing $stage.before_repair

  if {$repair} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations
    detailed_placement
    global_route -end_incremental -congestion_report_file [report_file $stage.incremental_congestion.rpt]
  }

  repair_antennas -iterations 5
  check_placement -verbose -report_file_name [report_file $stage.placement.rpt]
  global_connect
  if {$repair} {
    estimate_parasitics -global_routing
    report_stage_timing $stage
  }
}

proc detail_route_stage {stage end_iteration} {
  set_propagated_clock [all_clocks]
  detailed_route -output_drc [report_file $stage.drc.rpt] \
    -droute_end_iter $end_iteration -verbose 1
  check_antennas -report_file [report_file $stage.antenna.rpt]
  if {![design_is_routed]} {
    error "nets are left unrouted after detailed routing"
  }
}
