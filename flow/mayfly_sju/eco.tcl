source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/top_session.tcl
source flow/mayfly_sju/setup.tcl
set flow_scan_free 1
set ::clock_tree_built 1

# ECO_INPUT names the routed database and ECO_STAGE the round's results. The flow runs round 3 alone on the
# detailed route (rules.mk). Rounds 1 and 2, which repaired the tops of runs 17 and 18 and routed the change
# incrementally, and round 2's cut of the port pins, stay for those databases.
set eco_input $::env(ECO_INPUT)
set eco_stage $::env(ECO_STAGE)
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# Extraction drops the router's patches from the database it runs on, so it runs in a session of its own.
set step $::env(STEP)
if {$step eq "extract"} {
  open_top_stage $build_dir/$eco_input.odb $synth_corner $sdc_func
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$eco_input.spef
  exit
}

# The pins that a previous attempt found without an access point (DRT-1231), one name a line in the file that
# scripts/eco_route.sh keeps. For a standard cell's pin, the nets of the cell and of its neighbours within 1 um
# lose their wires. For a hard block's pin (run 18: u_lane2/out_data[280], in the route's 23rd iteration), the
# pin's net, the nets of standard cells within 1 um of the pin, and every signal net with a global-route guide
# within 1 um of it lose their wires.
proc strip_access_list {access_list} {
  if {![file exists $access_list]} {
    return
  }
  set stripped [dict create]
  set reach [dbu 1.0]
  set channel [open $access_list]
  foreach name [split [string trim [read $channel]] "\n"] {
    # The router prints names with their brackets escaped, as the database may or may not hold them (run 19:
    # u_dispatcher/u_feed_b/entry\[1099\]$_DFF_P_/D, whose cell the database holds escaped).
    set candidates [list $name [string map {"\\" ""} $name]]
    set inst NULL
    set iterm NULL
    foreach candidate $candidates {
      set inst [[block] findInst $candidate]
      if {$inst ne "NULL"} {
        break
      }
    }
    if {$inst eq "NULL"} {
      foreach candidate $candidates {
        set slash [string last / $candidate]
        set inst [[block] findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
          break
        }
      }
    }
    if {$inst eq "NULL"} {
      error "eco: $name from $access_list is not in the database"
    }
    if {[[$inst getMaster] isBlock]} {
      if {$iterm eq "NULL"} {
        error "eco: $name from $access_list names a block without its pin"
      }
      set box [$iterm getBBox]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        dict set stripped [$net getName] $net
      }
      set x0 [expr {[$box xMin] - $reach}]; set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]; set y1 [expr {[$box yMax] + $reach}]
      foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          continue
        }
        # the net's global-route guides stand for its wire's extent
        foreach guide [$net getGuides] {
          set guide_box [$guide getBox]
          if {[$guide_box xMax] >= $x0 && [$guide_box xMin] <= $x1 && [$guide_box yMax] >= $y0 &&
              [$guide_box yMin] <= $y1} {
            dict set stripped [$net getName] $net
            break
          }
        }
      }
    } else {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach}]; set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]; set y1 [expr {[$box yMax] + $reach}]
    }
    foreach other [[block] getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
        continue
      }
      if {[[$other getMaster] isBlock]} {
        continue
      }
      # clock nets only at the named cell itself
      set kept [expr {$other eq $inst ? {POWER GROUND} : {POWER GROUND CLOCK}}]
      foreach other_iterm [$other getITerms] {
        set net [$other_iterm getNet]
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
  puts "eco: [dict size $stripped] nets around pins without an access point routed again"
}

# The route step: the repaired database's changed nets are routed, and the nets of each cell that a previous
# round found without an access point (DRT-1231, listed by scripts/eco_route.sh) lose their wires too.
# From round 3 on, every signal net loses its wire and the repaired top is routed again from a fresh global route, with
# the route stage's layer adjustments and without congestion: run 19's three incremental starts of round 3 (1,218
# to 15,957 nets stripped) ran about 12 hours in all and stopped twice on DRT-1231 at pins that the repair had
# not touched, where run 17's full detailed route of the whole top reached zero violations in 7,447 s. A fresh
# route also leaves no detour of an incremental global route that allowed congestion (run 18's round 2:
# u_merge/net10221, 82.2 fF for pins 86 um apart, on the worst setup path at sign-off).
set eco_route_all [expr {$eco_round >= 3}]
if {$step eq "route"} {
  open_top_stage $build_dir/${eco_stage}_repair.odb $synth_corner $sdc_func
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$eco_route_all} {
    # The clock nets keep their wires, on which the tree was balanced and hold repaired: run 22, which routed them
    # again too, read 97.4 ps of clock slew at TT on one leaf net of 12 flops (7 x 19 um, against 60 ps), and 121
    # hold misses at FF (-21.6 ps) where run 18 had 2.
    set destroyed 0
    foreach net [[block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "eco: $destroyed nets lose their wires for a full route; the clock nets keep theirs"
    foreach {layer value} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $value
    }
    # With the clock nets' wires in place as obstructions, 30 extra iterations left 16 of overflow (run 22b's first
    # start, against none after 21 iterations with every net routed again in run 22).
    global_route -congestion_iterations 60 -congestion_report_file [report_file $eco_stage.congestion.rpt] -verbose
    repair_antennas -iterations 5
    check_placement -verbose -report_file_name [report_file $eco_stage.placement.rpt]
  } else {
    strip_access_list $::env(ACCESS_LIST)
  }
  global_connect
  detail_route_stage $eco_stage 64
  save_stage $eco_stage

  # the functional mode as signed off, with the test controls held low
  set flow_scan_free 0
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  report_stage_timing $eco_stage.func
  exit
}

# The fix step: the nets that the route's violation report names lose their wires and guides, are routed again
# globally with the route stage's layer adjustments and without congestion, and then in detail. Run 17's ECO route
# ended with one short on M6 inside u_lane2, where the incremental global route, which allows congestion, had
# led a repair buffer's new net over the lane.
if {$step eq "fix"} {
  set report $::env(FIX_REPORT)
  set round $::env(FIX_ROUND)
  open_top_stage $build_dir/$eco_stage.odb $synth_corner $sdc_func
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
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set fresh [odb::dbNet_create [block] ${name}_eco_fix]
    $fresh setSigType [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    # a port net keeps its port: the port moves over with the pins
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $fresh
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
  detail_route_stage ${eco_stage}_fix$round 64
  save_stage $eco_stage
  exit
}

# slew, load, setup and hold repair on the routed top, timed on its extracted wires at SS and FF
open_top_stage $build_dir/$eco_input.odb $repair_corners $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$eco_input.spef
}
report_stage_timing $eco_stage.before_repair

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
# Round 2 only. The port pins are cut back to eco_pin_depth (um) from the die edge: run 17's pins, 0.3 um deep,
# overlapped the via stacks of the west edge's VSS strap (x 0.192 um) and the foot of the M5 straps on the south
# edge (y 0.258 um), which sign-off read as 136 routing shorts, an LVS short and 312 rule markers; the router
# counts no pin against the grid. The nets of cut pins lose their wires and are routed to the new pins.
set eco_pin_depth 0.15
set trimmed_nets {}
proc trim_edge_pins {depth} {
  set die [[block] getDieArea]
  set reach [dbu $depth]
  set nets [dict create]
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set cut 0
      foreach box [$bpin getBoxes] {
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 == [$die xMin] && $x1 - $x0 > $reach && $x1 - $x0 > $y1 - $y0} {
          set x1 [expr {$x0 + $reach}]; set cut 1
        } elseif {$x1 == [$die xMax] && $x1 - $x0 > $reach && $x1 - $x0 > $y1 - $y0} {
          set x0 [expr {$x1 - $reach}]; set cut 1
        } elseif {$y0 == [$die yMin] && $y1 - $y0 > $reach && $y1 - $y0 > $x1 - $x0} {
          set y1 [expr {$y0 + $reach}]; set cut 1
        } elseif {$y1 == [$die yMax] && $y1 - $y0 > $reach && $y1 - $y0 > $x1 - $x0} {
          set y0 [expr {$y1 - $reach}]; set cut 1
        }
        lappend boxes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
      }
      if {!$cut} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set fresh [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $fresh {*}$box
      }
      $fresh setPlacementStatus $status
      dict set nets [$net getName] $net
    }
  }
  puts "eco: [dict size $nets] port pins cut back to $depth um"
  return [dict values $nets]
}

# Round 3 only. Sign-off read run 17's and run 18's port paths to u_egress up to 14.5 ps short of hold at SS
# (m_r_tready to u_egress/count[0]). For this repair only, the paths from the interface's data and handshake inputs
# and the scan inputs are held to eco_port_hold_margin (ps) of hold uncertainty instead of the SDC's 8 ps: their
# minimum input delay moves the difference earlier, so that no other path changes; sign-off reads the SDC alone.
# Run 19's first repair of round 3 set the uncertainty on the capturing registers' clock pins, which reached 12
# registers, since the database holds most names with their brackets escaped; found under both names they were
# 1,046, and the uncertainty on their clock pins also tightened their scan-shift and internal paths, so that the
# hold repair met 1,396 endpoints and stopped at -31.7 ps on a transfer queue's scan input.
# On the inputs alone, 15 ps more takes round 3's hold violators from 6 to 220. The session already reads these
# paths worse than sign-off read them on run 18's final database, which its final stage made from 7_3_eco2:
# u_egress/count[0] at -21.4 ps at SS (sign-off -11.9 ps) and scan_in[36] into a transfer queue's scan input at
# -9.3 ps at FF (sign-off -6.7 ps). The margin would add only buffers for the route to take, so it is left at the
# SDC's 8 ps and the step does not run; both misses stay because a delay on their paths costs their setup.
set eco_port_hold_margin 8
proc add_port_hold_margin {uncertainty} {
  set extra [expr {$uncertainty - 8.0}]
  # the resets and test controls, which reach every register, are left out; the AHB-Lite inputs and the last
  # chain's input count from hclk, as in the SDC
  set core_reference [at_mean_arrival core_clk]
  set bus_reference [at_mean_arrival hclk]
  set core_ports {}
  set bus_ports {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {core_rst_n hresetn scan_en scan_mode}} {
      continue
    }
    if {[regexp {^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|scan_in\[47\])} $name]} {
      lappend bus_ports $port
    } else {
      lappend core_ports $port
    }
  }
  if {![llength $core_ports] || ![llength $bus_ports]} {
    error "eco: [llength $core_ports] core and [llength $bus_ports] bus inputs found for the hold margin"
  }
  set_input_delay {*}$core_reference -min [expr {-$extra}] $core_ports
  set_input_delay {*}$bus_reference -min [expr {-$extra}] $bus_ports
  puts "eco: hold margin of $extra ps on [llength $core_ports] core and [llength $bus_ports] bus inputs"
}

# Round 3 only. The slew and load repair aims 20% under the slew limit and 10% under the load limits (percent),
# since nets that run 18's round 2 routed again came out longer than their extracted wires (u_merge/net10221:
# 82 fF over 86 um, 1.48 ns of slew).
set eco_slew_margin 20
set eco_cap_margin 10

source flow/mayfly_sju/test_enable.tcl
# The tree stage's chain buffer nearest the driver can lie beyond the span, so this stage finds the same net
# again; its buffers take names of their own, since under the tree stage's names dbInst_create returns NULL
# (run 28's first ECO repair stopped there).
rename add_buffer tree_add_buffer
proc add_buffer {master_name name net loads x y} {
  if {[[block] findInst eco_$name] ne "NULL"} {
    error "eco: instance eco_$name exists already"
  }
  return [tree_add_buffer $master_name eco_$name $net $loads $x $y]
}

global_route -start_incremental
if {$eco_round == 2} {
  set trimmed_nets [trim_edge_pins $eco_pin_depth]
}
if {$eco_round == 3} {
  report_checks -path_delay min -corner SS -through [get_ports m_r_tready] -format end -group_path_count 5
  if {$eco_port_hold_margin > 8} {
    add_port_hold_margin $eco_port_hold_margin
  }
  report_checks -path_delay min -corner SS -through [get_ports m_r_tready] -format end -group_path_count 5
  report_checks -path_delay min -corner FF -through [get_ports m_r_tready] -format end -group_path_count 5
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  foreach net [test_enable_nets $eco_chain_span] {
    chain_buffers $net $eco_chain_span
  }
} else {
  repair_design
}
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
# Run 19's round 3 stripped 15,957 nets for 609 changed cells, 14,741 of them neighbours' nets, and its route
# still had 23 violations after 41 iterations (5 h 30 min). The route's retry on DRT-1231 now strips the nets
# around a pin left without access (strip_access_list, commit c8ec1f8), so from round 3 on the margin is 0 and
# only the changed cells' nets lose their wires. Rounds 1 and 2 keep the 1 um with which run 19 made them.
set eco_neighbour_margin [expr {$eco_round < 3 ? 1.0 : 0.0}]
set margin [expr {round($eco_neighbour_margin * [[block] getDbUnitsPerMicron])}]
set neighbours 0
if {$margin > 0} {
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
}
puts "eco: $neighbours nets of neighbouring cells routed again"
foreach net $trimmed_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
save_stage ${eco_stage}_repair
