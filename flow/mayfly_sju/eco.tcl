source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/top_session.tcl
source flow/mayfly_sju/setup.tcl
set flow_scan_free 1
set ::clock_tree_built 1

# Extraction drops the router's patches from the database it runs on, so it runs in a session of its own.
set step $::env(STEP)
if {$step eq "extract"} {
  open_top_stage $build_dir/7_2_detail_route.odb $synth_corner $sdc_func
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/7_2_detail_route.spef
  exit
}

# slew, load, setup and hold repair on the routed top, timed on its extracted wires at SS and FF
open_top_stage $build_dir/7_2_detail_route.odb $repair_corners $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/7_2_detail_route.spef
}
report_stage_timing 7_3_eco.before_repair

set locations [dict create]
foreach inst [[block] getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Slew, load and setup repair come before hold, timed on the extracted wires. Their parasitics come from the
# SPEF and, for the nets that a repair changes, from nothing until the reroute (EST-0027); no estimate is asked
# for, since each estimate on the route sent the router back over its dirty nets and the passes at global route
# did not finish (runs 13 to 15). Run 15's global route left slews up to 1,043 ps where its detours lengthened a
# net behind a small driver (u_merge's INVx1 into the east crossing's launch buffer, 63.8 fF). On run 15's global
# route, timed on a placement estimate written as SPEF, these passes took 3 minutes on four threads.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $grt_repair_iterations
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $hold_cells]
# as at the tree and at global route, hold buffers keep off paths whose setup they would break
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement -max_displacement {2000 400}

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Run 17's ECO route stopped in its first iteration with DRT-1231 on a flop's scan enable pin beside the moved
# cells, whose net kept its old wire: the old wires of untouched neighbours can leave a pin no access point. The
# nets of every cell within eco_neighbour_margin (um) of a new, resized or moved cell lose their wires too.
set eco_neighbour_margin 1.0
set margin [expr {round($eco_neighbour_margin * [[block] getDbUnitsPerMicron])}]
set bin [expr {10 * [[block] getDbUnitsPerMicron]}]
set changed_boxes [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  # binned by the neighbours' centres, which lie within 3 um of their edges
  set reach [expr {3 * [[block] getDbUnitsPerMicron]}]
  for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      dict lappend changed_boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
set neighbours 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
  if {![dict exists $changed_boxes $key]} {
    continue
  }
  set near 0
  foreach near_box [dict get $changed_boxes $key] {
    lassign $near_box x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr neighbours
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells routed again"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
global_connect
detail_route_stage 7_3_eco 64
save_stage 7_3_eco

# the functional mode as signed off, with the test controls held low
set flow_scan_free 0
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing 7_3_eco.func
