source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/top_floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
source flow/mayfly_sju/setup.tcl

set_thread_count $threads
read_kit $macros
read_lef $lane_lef
read_corners $synth_corner $macros
read_liberty [lane_lib $synth_corner]
read_verilog $build_dir/1_synth.v
link_design $design_name

# scan twins, with the synchronizers' flops left plain
set synchronizers [netlist_instance_paths $build_dir/1_synth.v $design_name mayfly_sync]
swap_scan_flops scan_en $synchronizers

# top area: its own cells and macros, the lanes aside
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $lane_cell} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane_master [[ord::get_db] findMaster $lane_cell]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# The lanes' pins sit on M4 and M6, so their origins step by the common pitch of both layers.
set row_height 0.27
set site_width 0.054
set pin_grid 0.192
set south_lane_y [snap_up $south_margin $pin_grid]
set north_lane_y [snap_down [expr {$south_lane_y + $lane_height + $lane_channel}] $pin_grid]
set die_height [snap_up [expr {$north_lane_y + $lane_height + $north_margin}] $row_height]

# The spine takes what the port strips leave of the placement area at the starting utilization.
set placement_area [expr {($cell_area + $macro_area) / $core_utilization}]
set spine_width [snap_up [expr {$placement_area / $die_height - $west_strip - $east_strip}] $site_width]
set spine_min 0.0
foreach macro $macros {
  set spine_min [expr {$spine_min + [um [[[ord::get_db] findMaster $macro] getWidth]]}]
}
set spine_min [snap_up [expr {$spine_min + 4 * $macro_halo + 2 * $macro_access}] $site_width]
if {$spine_width < $spine_min} {
  puts "floorplan: spine of $spine_width um widened to $spine_min um to hold its memories"
  set spine_width $spine_min
}
set west_strip_x1 [snap_up $west_strip $site_width]
set west_lane_x [snap_up [expr {$west_strip_x1 + $west_corridor}] $site_width]
set spine_x0 [snap_up [expr {$west_lane_x + $lane_width + $spine_corridor}] $site_width]

# The spine gives up sites while the die exceeds its area limit, and the utilization rises instead.
while 1 {
  set spine_x1 [snap_up [expr {$spine_x0 + $spine_width}] $site_width]
  set east_lane_x [snap_up [expr {$spine_x1 + $spine_corridor}] $site_width]
  set east_strip_x0 [snap_up [expr {$east_lane_x + $lane_width + $east_corridor}] $site_width]
  set die_width [snap_up [expr {$east_strip_x0 + $east_strip}] $site_width]
  if {$die_width * $die_height <= $die_area_limit || $spine_width <= $spine_min} {
    break
  }
  set spine_width [expr {$spine_width - $site_width}]
}
if {$die_width * $die_height > $die_area_limit} {
  error "floorplan: die of [format %.1f [expr {$die_width * $die_height}]] um2 over $die_area_limit um2 with the narrowest spine"
}

# The rows stop one row short of the north and south edges, where pdngen drops the vias of a rail that the die cuts.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# lanes: west column as drawn, east column mirrored so that every lane's pins face the spine
foreach {name x y orientation} [list \
    u_lane0 $west_lane_x $north_lane_y R0 \
    u_lane1 $west_lane_x $south_lane_y R0 \
    u_lane2 $east_lane_x $north_lane_y MY \
    u_lane3 $east_lane_x $south_lane_y MY] {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_cell} {
    error "floorplan: no lane instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The spine's memories stand in three rows: the descriptor table beside one staging memory at the die's south
# edge, two staging memories back to back below the channel's band, and two at the die's north edge. The band
# around the channel stays free for the merge, where the lanes' results and the east crossings meet. The upper
# pair stood above the band at the north lanes' result and operand B pins (137 to 205 um), and the spine's wires
# to those pins went round it: at the north edge it meets only the top 16 um of their operand A pins, and the
# placement's overflow fell from 150 to 53 (E3b, run 15's netlist). Every memory's pins face outward, toward the
# logic between it and the lanes.
set spine_center [expr {($spine_x0 + $spine_x1) / 2}]
set staging_master [[ord::get_db] findMaster $staging_macro]
set descriptor_master [[ord::get_db] findMaster $descriptor_macro]
set staging_width [um [$staging_master getWidth]]
set staging_height [um [$staging_master getHeight]]
set descriptor_width [um [$descriptor_master getWidth]]
set descriptor [instances_of $descriptor_macro]
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $staging_macro]]
if {[llength $descriptor] != 1 || [llength $staging] != 5} {
  error "floorplan: expected one $descriptor_macro and five $staging_macro"
}
set bottom_width [expr {$descriptor_width + 2 * $macro_halo + $staging_width}]
set side_room [expr {($spine_x1 - $spine_x0 - $bottom_width) / 2 - $macro_halo}]
if {$side_room < $macro_access} {
  puts "floorplan: WARNING only [format %.1f $side_room] um between the spine's memories and the lanes"
}
set row_y [snap_up [expr {$row_height + 2 * $macro_halo}] $pin_grid]
set bottom_x [snap_down [expr {$spine_center - $bottom_width / 2}] $site_width]
set placements [list [lindex $descriptor 0] $bottom_x $row_y R0 \
  [lindex $staging 4] [snap_up [expr {$bottom_x + $descriptor_width + 2 * $macro_halo}] $site_width] $row_y MY]
set west_column_x [snap_down [expr {$spine_center - $macro_halo - $staging_width}] $site_width]
set east_column_x [snap_up [expr {$spine_center + $macro_halo}] $site_width]
set channel_center [expr {($south_lane_y + $lane_height + $north_lane_y) / 2}]
set bottom_top [expr {$row_y + max($staging_height, [um [$descriptor_master getHeight]]) + 2 * $macro_halo}]
set rows [list [snap_down [expr {$channel_center - $merge_band / 2 - $staging_height}] $pin_grid] \
  [snap_down [expr {$die_height - $row_height - 2 * $macro_halo - $staging_height}] $pin_grid]]
if {[lindex $rows 0] < $bottom_top} {
  error "floorplan: the merge band of $merge_band um leaves no room for the middle memory row"
}
foreach row {1 2} row_y $rows {
  lappend placements [lindex $staging [expr {2 * $row - 2}]] $west_column_x $row_y R0
  lappend placements [lindex $staging [expr {2 * $row - 1}]] $east_column_x $row_y MY
}
set macro_top 0.0
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set macro_top [expr {max($macro_top, [um [[$inst getBBox] yMax]])}]
}

# Channels and margins of both lane columns carry routing only.
set south_lane_top [expr {$south_lane_y + $lane_height}]
set north_lane_top [expr {$north_lane_y + $lane_height}]
set keep_outs {}
foreach x0 [list $west_lane_x $east_lane_x] {
  set x1 [expr {$x0 + $lane_width}]
  lappend keep_outs [list $x0 0 $x1 $south_lane_y]
  lappend keep_outs [list $x0 $south_lane_top $x1 $north_lane_y]
  lappend keep_outs [list $x0 $north_lane_top $x1 $die_height]
}
lappend keep_outs [list $west_strip_x1 0 $west_lane_x $die_height]
lappend keep_outs [list [expr {$west_lane_x + $lane_width}] 0 $spine_x0 $die_height]
lappend keep_outs [list $spine_x1 0 $east_lane_x $die_height]
lappend keep_outs [list [expr {$east_lane_x + $lane_width}] 0 $east_strip_x0 $die_height]

# Repeater stations: in each band, the corridor corners on both sides of a column and evenly spaced boxes over
# it, so that no span of a crossing is longer than a third of the lane.
set bands [list [list 0 $south_lane_y] [list $south_lane_top $north_lane_y] [list $north_lane_top $die_height]]
set stations {}
foreach {x0 near_x0 far_x1} [list $west_lane_x $west_strip_x1 $spine_x0 $east_lane_x $spine_x1 $east_strip_x0] {
  set x1 [expr {$x0 + $lane_width}]
  foreach band $bands {
    lassign $band y0 y1
    lappend stations [list $near_x0 $y0 [expr {$near_x0 + $station_width}] $y1] [list [expr {$far_x1 - $station_width}] $y0 $far_x1 $y1]
    for {set k 1} {$k <= $crossing_stations} {incr k} {
      set center [expr {$x0 + $k * $lane_width / ($crossing_stations + 1)}]
      lappend stations [list [snap_down [expr {$center - $station_width / 2}] $site_width] $y0 \
        [snap_up [expr {$center + $station_width / 2}] $site_width] $y1]
    }
  }
}
set open_keep_outs {}
foreach box $keep_outs {
  lappend open_keep_outs {*}[free_boxes $box $stations]
}
set keep_outs $open_keep_outs
foreach box $keep_outs {
  create_blockage -region $box
}

# halos around the spine's memories keep their pins reachable
set memory_halos {}
foreach inst [concat $descriptor $staging] {
  lassign [rect_um [$inst getBBox]] x0 y0 x1 y1
  set halo [list [expr {max($spine_x0, $x0 - $macro_halo)}] [expr {$y0 - $macro_halo}] \
    [expr {min($spine_x1, $x1 + $macro_halo)}] [expr {$y1 + $macro_halo}]]
  create_blockage -region $halo
  lappend memory_halos $halo
  lappend keep_outs $halo
}

# The port strips hold the ingress and the egress beside their pins, and the spine holds the rest. Every cell
# has a fence, since the global placer otherwise pulls cells into the row-less channels and diverges.
add_region west_strip_a [list [list 0 [expr {$die_height / 2}] $west_strip_x1 $die_height]] {u_ingress_a}
add_region west_strip_b [list [list 0 0 $west_strip_x1 [expr {$die_height / 2}]]] {u_ingress_b}
set result_low [expr {$die_height / 2 - $result_band / 2}]
add_region east_strip [list [list $east_strip_x0 [expr {$result_low - $egress_reach}] $die_width \
  [expr {$result_low + $result_band + $egress_reach}]]] {u_egress}
add_region spine [list [list $spine_x0 0 $spine_x1 $die_height]] {*} [concat $descriptor $staging]

# pins: operands along the west edge (A north, B south), results on the east edge, the rest under the spine
set half_height [expr {$die_height / 2}]
place_edge_pins [port_bits {s_a_tvalid s_a_tready s_a_tlast s_a_tkeep* s_a_tdata*}] west $half_height $die_height $side_pin_layers $pin_depth
place_edge_pins [port_bits {s_b_tvalid s_b_tready s_b_tlast s_b_tkeep* s_b_tdata*}] west 0 $half_height $side_pin_layers $pin_depth
# The result pins keep to a band at the height of the east crossing, and the egress's fence to that band, so
# that the egress's read select reaches every output multiplexer within the 35% of the period that the port leaves.
place_edge_pins [port_bits {m_r_tvalid m_r_tready m_r_tlast m_r_tuser* m_r_tkeep* m_r_tdata*}] east $result_low [expr {$result_low + $result_band}] $side_pin_layers $pin_depth
set south_pins [port_bits {scan_in* scan_out* scan_en scan_mode core_clk core_rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}]
place_edge_pins $south_pins south [expr {$spine_x0 + 1}] [expr {$spine_x1 - 1}] $south_pin_layers $pin_depth
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# Taps go in after the rows are cut out of the channels and margins and from under the lanes and memories.
cut_rows -halo_width_x 0 -halo_width_y 0
cut_rows_in $keep_outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

set placement_total [expr {($west_strip_x1 + $spine_x1 - $spine_x0 + $die_width - $east_strip_x0) * $die_height}]
set station_area 0.0
foreach box $stations {
  lassign $box x0 y0 x1 y1
  set station_area [expr {$station_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set channel [expr {$north_lane_y - $south_lane_top}]
set summary [report_file floorplan.txt]
set channel_out [open $summary w]
foreach {label value} [list \
    die_um "[format %.3f $die_width] x [format %.3f $die_height]" \
    aspect [format %.3f [expr {$die_width / $die_height}]] \
    lane_um "[format %.3f $lane_width] x [format %.3f $lane_height]" \
    west_strip_um [format %.3f $west_strip_x1] \
    west_corridor_um [format %.3f [expr {$west_lane_x - $west_strip_x1}]] \
    spine_corridor_um [format %.3f [expr {$spine_x0 - $west_lane_x - $lane_width}]] \
    spine_um "[format %.3f $spine_x0] to [format %.3f $spine_x1] ([format %.3f $spine_width])" \
    east_corridor_um [format %.3f [expr {$east_strip_x0 - $east_lane_x - $lane_width}]] \
    east_strip_um [format %.3f [expr {$die_width - $east_strip_x0}]] \
    south_margin_um [format %.3f $south_lane_y] \
    channel_um [format %.3f $channel] \
    north_margin_um [format %.3f [expr {$die_height - $north_lane_top}]] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    station_area_um2 [format %.1f $station_area] \
    placement_area_um2 [format %.1f $placement_total] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $placement_total}]] \
    macro_top_um [format %.1f $macro_top]] {
  puts $channel_out "$label $value"
  puts "floorplan: $label $value"
}
close $channel_out

check_macros
save_stage 2_floorplan
