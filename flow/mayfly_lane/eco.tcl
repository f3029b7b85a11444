source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/mayfly_lane/setup.tcl
set flow_scan_free 1
set ::clock_tree_built 1

# Extraction drops the router's patches from the database it runs on, so it runs in a session of its own.
set step $::env(STEP)
if {$step eq "extract"} {
  open_stage $build_dir/6_2_detail_route.odb $synth_corner $sdc_func
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_2_detail_route.spef
  exit
}

# hold repair on the routed lane, timed on its extracted wires
open_stage $build_dir/6_2_detail_route.odb $repair_corners $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_2_detail_route.spef
}
report_stage_timing 6_3_eco.before_repair

set locations [dict create]
foreach inst [[block] getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# Only the new cells move. With every cell free, the legalisation of the 8 ps repair moved enough cells that
# 2,321 nets were routed again, and the detours cost up to 132 ps of output setup and 10 slew pins at SS.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file [report_file 6_3_eco.incremental_congestion.rpt]
global_connect
detail_route_stage 6_3_eco 64
save_stage 6_3_eco
