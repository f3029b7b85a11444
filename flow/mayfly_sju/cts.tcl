source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/cts.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_session.tcl
source flow/mayfly_sju/clock_gates.tcl
source flow/mayfly_sju/setup.tcl
set flow_scan_free 1

set step $::env(STEP)
if {$step eq "tree"} {
  open_top_stage $build_dir/5_detail.odb $repair_corners $sdc_func
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  speed_up_clock_gates ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  # A clock gate keeps at most 24 registers; larger ones are split by place (run 14: the feeds' and the transfer
  # queues' 42 gates clocked about 260 registers each through a subtree of 270 ps at SS, which their enables lost).
  split_clock_gates ICGx1_ASAP7_75t_* 24

  # memories and lanes come off the root net before the tree is built
  set memories {}
  set lanes {}
  foreach iterm [detach_macro_clocks $clock_port] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_cell} {
      lappend lanes $iterm
    } else {
      lappend memories $iterm
    }
  }

  # each port strip is a branch of its own
  set west [[[block] findInst u_lane0] getBBox]
  set east [[[block] findInst u_lane2] getBBox]
  set die [[block] getDieArea]
  group_clock_sinks $clock_port west [list 0 0 [expr {[$west xMin] - 1}] [$die yMax]] $clock_root_buffer
  group_clock_sinks $clock_port east [list [expr {[$east xMax] + 1}] 0 [$die xMax] [$die yMax]] $clock_root_buffer
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
  set_propagated_clock [all_clocks]

  # The strips' branches come off the tree and, like the lanes and the memories, are fed from the port.
  set fed {}
  foreach name {west east} {
    set buffer [[block] findInst clkbuf_group_$name]
    set input [$buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    remove_unloaded_clock_buffers $net
    lappend fed $input
  }
  feed_block_pins [concat $fed $lanes $memories] $clock_port $clock_root_buffer $clock_leg_length

  # The port's net reached the feeds' 18 first buffers and the tree's root, 20 um above the edge and 36 um across,
  # and behind the SDC's driving cell read 0.38 to 0.42 ns of slew at SS against 0.32 ns (run 18 at sign-off,
  # 19 pins). One buffer beside the port pin takes them all, so that the port drives one input; every branch
  # gets its delay alike.
  set port_bterm [[block] findBTerm $clock_port]
  set port_net [$port_bterm getNet]
  set loads [$port_net getITerms]
  set root [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_root_buffer] clkbuf_port]
  set root_net [odb::dbNet_create [block] $clock_port_net]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin_box [[lindex [$port_bterm getBPins] 0] getBBox]
  $root setLocation {*}[nearest_row_site [$pin_box xMin] [dbu 10.0]]
  $root setPlacementStatus PLACED
  detailed_placement
  puts "clock tree: clkbuf_port drives [llength $loads] loads from the port"
  save_stage 6_1_tree
  exit
}

# In a session of its own, which reads the feeds' wires: the strips are brought together, the rest of the tree
# is held back until it is no earlier than they are, the directly clocked flops are brought to the gated ones,
# and then the lanes and memories are brought to the registers' mean less their own latency or lead.
open_top_stage $build_dir/6_1_tree.odb $repair_corners $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set west [[[block] findInst u_lane0] getBBox]
set east [[[block] findInst u_lane2] getBBox]
set die [[block] getDieArea]
set strips [list [list 0 0 [expr {[$west xMin] - 1}] [$die yMax]] [list [expr {[$east xMax] + 1}] 0 [$die xMax] [$die yMax]]]
equalize_strip_feeds $synth_corner $strips {0 1} $clock_delay_buffer
delay_tree_root $clock_port_net $synth_corner $strips 0.0 $clock_delay_buffer
delay_plain_leaves $synth_corner $clock_delay_buffer 15.0 18.0

# the lanes' own tree latency, as their views give it
set latency_file $lane_dir/mayfly_lane_clock_$synth_corner.txt
set lane_latency [string trim [read [open $latency_file]]]
puts "clock tree: lane latency $lane_latency ps from $latency_file"
set lanes {}
set items {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend lanes [[[block] findInst $name] findITerm $clock_port]
  lappend items $name/$clock_port $lane_latency
}
foreach inst [concat [instances_of $descriptor_macro] [instances_of $staging_macro]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend items [$inst getName]/[[$iterm getMTerm] getName] $memory_lead
    }
  }
}
tune_block_pins $items $synth_corner $clock_delay_buffer
report_block_clocks $lanes $lane_latency $synth_corner
report_feeds_at_corners $strips $repair_corners $port_skew_limit

# The clock gates' test-enable nets reach the split gates across the spine: run 18 read up to 2.03 ns of slew at
# sign-off on u_merge/u_gate_result/u_icg_split_9/SE, and run 21b 611 ps there at global route, after the route
# stage's slew repair on placement estimates. Each gets its buffer chain here, where the split gates stand.
source flow/mayfly_sju/test_enable.tcl
foreach net [test_enable_nets $eco_chain_span] {
  chain_buffers $net $eco_chain_span
}

# Port budgets count from the tree's mean arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 6_cts.before_repair

scaled_signal_wires 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
scaled_signal_wires 0

# Hold repair may take the kit's two smaller delay cells, each worth two buffers, so that the operand inputs need
# fewer cells where the west strip is fullest.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $hold_cells]
# Hold buffers stay off paths whose setup they would break: in run 13 five of them stood on the feeds' segment
# path, where the gated beat registers launch 69 ps (FF) ahead of the delayed plain leaves, and cost it 290 ps
# at SS. The repairer then buffers the short branch alone.
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells

# The strips are full beside the bands, so cells may move further than the default to find a site.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose -report_file_name [report_file 6_cts.placement.rpt]
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_block_clocks $lanes $lane_latency $synth_corner
report_clock_skew -setup -digits 1 > [report_file 6_cts.skew.txt]
report_stage_timing 6_cts
set flow_scan_free 0
read_constraints $sdc_func
report_stage_timing 6_cts.func
save_stage 6_cts
