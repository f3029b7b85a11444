source flow/lib/session.tcl
source flow/lib/timing.tcl
source flow/lib/top_session.tcl
source flow/mayfly_sju/setup.tcl

# a global route of the placed top on its own layers, for the overflow and the congestion map
open_top_stage $::env(ODB) $synth_corner $sdc_func
set congestion_iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 50}]
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [report_file congestion.rpt] -allow_congestion -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
report_stage_timing global_route
