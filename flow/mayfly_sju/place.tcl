source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
source flow/lib/top_session.tcl
source flow/lib/top_floorplan.tcl
source flow/mayfly_sju/setup.tcl
set flow_scan_free 1

set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

if {$step eq "global"} {
  open_top_stage $build_dir/3_pdn.odb $synth_corner $sdc_func
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The global placer counts every placement blockage against each region's free area and diverges, so the
  # keep-outs are lifted for it and put back unchanged; the channels and margins have no rows in any case.
  set keep_outs {}
  foreach blockage [[block] getBlockages] {
    lappend keep_outs [rect_um [$blockage getBBox]]
    odb::dbBlockage_destroy $blockage
  }

  # With nine tenths of the core fixed, the default step overshoots and diverges, and the timing-driven and
  # routability modes diverged too; timing is repaired after global placement.
  global_placement -density $place_density -max_phi_coef $max_phi_coef -skip_io
  foreach box $keep_outs {
    create_blockage -region $box
  }

  # chains follow the placed flops in bands of 20 um
  set band [dbu 20.0]
  stitch_chains core_clk $core_chains $band
  stitch_chains hclk $hclk_chains $band

  estimate_parasitics -placement
  report_stage_timing global_place
  save_stage 4_global
} else {
  open_top_stage $build_dir/4_global.odb $synth_corner $sdc_func
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The fences have done their work in global placement. Port and repair buffers belong to none, and the
  # detailed placer finds no site for them inside one, so the fences go and every cell stays near its place.
  foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
  }

  # every port that switches gets its own buffer at the pin
  buffer_ports -inputs -outputs -buffer_cell $port_buffer

  # crossings of the lane columns, each a chain of buffers through the stations of its band; the west
  # column's channel is shared by the two operand buses
  set columns {}
  foreach name {u_lane0 u_lane2} west [list $west_corridor $spine_corridor] east [list $spine_corridor $east_corridor] \
      split {1 0} {
    set box [[[block] findInst $name] getBBox]
    set stations {}
    for {set k 1} {$k <= $crossing_stations} {incr k} {
      lappend stations [expr {[$box xMin] + $k * [$box getDX] / ($crossing_stations + 1)}]
    }
    lappend columns [list [$box xMin] [$box xMax] [dbu $west] [dbu $east] $stations $split]
  }
  set south [[[block] findInst u_lane1] getBBox]
  set north [[[block] findInst u_lane0] getBBox]
  set core [[block] getCoreArea]
  set bands [list [list [$core yMin] [$south yMin]] [list [$south yMax] [$north yMin]] [list [$north yMax] [$core yMax]]]
  buffer_crossings $columns $bands $crossing_tracks $crossing_buffer $repeater_buffer $landing_buffer [dbu $station_width]
  set_dont_touch [get_nets $::crossing_spans]

  # the spans are fixed by the stations, and the rest of each crossing is left to repair
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length

  # legalize what repair left over the lanes, then repair setup
  set columns {}
  foreach name {u_lane0 u_lane2} {
    set box [[[block] findInst $name] getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  pull_out_of_columns $columns
  detailed_placement
  scaled_signal_wires 1
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone" -max_passes 10
  scaled_signal_wires 0
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}

  estimate_parasitics -placement
  report_stage_timing detail_place
  save_stage 5_detail

  # the functional mode as signed off, with the test controls held low
  set flow_scan_free 0
  read_constraints $sdc_func
  report_stage_timing detail_place_func
}
