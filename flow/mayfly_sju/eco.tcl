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

# The cells that a previous round found without an access point (DRT-1231), one name a line in the file that
# the Makefile's loop keeps: their nets and their neighbours' nets within 1 um lose their wires.
proc strip_access_list {access_list} {
  if {![file exists $access_list]} {
    return
  }
  set stripped [dict create]
  set channel [open $access_list]
  foreach name [split [string trim [read $channel]] "\n"] {
    # the router prints the name with its brackets escaped, as the database may or may not hold it
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: $name from $access_list is not in the database"
    }
    set box [$inst getBBox]
    set reach [dbu 1.0]
    foreach other [[block] getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
          [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      if {[[$other getMaster] isBlock]} {
        continue
      }
      # clock nets only at the named cell itself
      set kept [expr {$other eq $inst ? {POWER GROUND} : {POWER GROUND CLOCK}}]
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni $kept && [$net getWire] ne "NULL"} {
          dict set stripped [$net getName] $net
        }
      }
    }
  }
  close $channel
  foreach net [dict values $stripped] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $stripped] nets around cells without an access point routed again"
}

# The route step: the repaired database's changed nets are routed, and the nets of each cell that a previous
# round found without an access point (DRT-1231, listed by scripts/eco_route.sh) lose their wires too.
if {$step eq "route"} {
  open_top_stage $build_dir/7_3_eco_repair.odb $synth_corner $sdc_func
  set_routing_layers -signal $signal_layers -clock $clock_layers
  strip_access_list $::env(ACCESS_LIST)
  global_connect
  detail_route_stage 7_3_eco 64
  save_stage 7_3_eco

  # the functional mode as signed off, with the test controls held low
  set flow_scan_free 0
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  report_stage_timing 7_3_eco.func
  exit
}

# The fix step: the nets that the route's violation report names lose their wires and guides, are routed again
# globally with the route stage's layer adjustments and without congestion, and then in detail. Run 17's ECO route
# ended with one short on M6 inside u_lane2, where the incremental global route, which allows congestion, had
# led a repair buffer's new net over the lane.
if {$step eq "fix"} {
  set report $::env(FIX_REPORT)
  set round $::env(FIX_ROUND)
  open_top_stage $build_dir/7_3_eco.odb $synth_corner $sdc_func
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer value} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $value
  }
  set channel [open $report]
  set names [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [lrange $line 1 end] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco fix: net $name of $report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "eco fix: $report names no signal net"
  }
  # The global route keeps off the hard blocks that the nets do not reach: obstructions over their outlines on
  # M1 to M6, which the lanes and memories occupy, for this global route only.
  set reached [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict set reached [[$iterm getInst] getName] 1
    }
  }
  set obstructions {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [dict exists $reached [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
      lappend obstructions [odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  global_route -start_incremental
  # The listed cells' nets lose their wires before the global route ends: stripped after it, in the first fix
  # round of run 17, 141 nets had neither wires nor guides and the router left them open.
  strip_access_list $::env(ACCESS_LIST)
  # The incremental global route keeps the guides of a net whose wire and pins stay (run 17: a disconnected and
  # reconnected pin, or a threshold swap of its driver, left them), but routes a new net. Each net is built
  # again under a new name, its pins moved over, and given its name back after the route.
  set rebuilt {}
  foreach net $nets {
    set name [$net getName]
    puts "eco fix: $name routed again"
    if {[$net getBTermCount] > 0} {
      error "eco fix: $name reaches a port, which the fix step does not rebuild"
    }
    set iterms [$net getITerms]
    set fresh [odb::dbNet_create [block] ${name}_eco_fix]
    $fresh setSigType [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    lappend rebuilt $fresh $name
  }
  global_route -end_incremental
  foreach {net name} $rebuilt {
    $net rename $name
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  # every net that the router must route needs guides, checked before the router's half hour
  set unguided {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "eco fix: [llength $unguided] nets without wires have no guides: [lrange $unguided 0 9]"
  }
  global_connect
  detail_route_stage 7_3_eco_fix$round 64
  save_stage 7_3_eco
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

# A cell's footprint is its master without the threshold flavour: ASAP7's L, R and SL cells share their pin
# shapes, so a threshold swap keeps the cell's wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
set locations [dict create]
foreach inst [[block] getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [footprint $inst]]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::locations $name] && [dict get $::locations $name] eq [list [$inst getLocation] [footprint $inst]]}]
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

# Only new and resized cells move: run 17's first ECO legalised with every cell free and moved thousands of
# them (6,559 nets), each of which then had to be routed again.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells new, resized or moved"
# Run 17's ECO route stopped in its first iteration with DRT-1231 on a flop's scan enable pin beside the moved
# cells, whose net kept its old wire: the old wires of untouched neighbours can leave a pin no access point. The
# nets of every cell within eco_neighbour_margin (um) of a new, resized or moved cell lose their wires too.
set eco_neighbour_margin 1.0
set margin [expr {round($eco_neighbour_margin * [[block] getDbUnitsPerMicron])}]
set bin [expr {10 * [[block] getDbUnitsPerMicron]}]
set changed_boxes [dict create]
foreach inst [[block] getInsts] {
  if {[unchanged $inst]} {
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
save_stage 7_3_eco_repair
