set design_name mayfly_sju
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "designs/mayfly_sju.json"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mayfly_sju"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_func constraints/mayfly_sju.sdc
set sdc_shift constraints/mayfly_sju_shift.sdc

set clock_port core_clk
# the net behind the port's own buffer, which feeds the tree's root and the blocks' and strips' feeds
set clock_port_net clknet_port
set clock_period 888.9

# macros of the top and the hardened lane
set descriptor_macro fakeram7_128x64
set staging_macro fakeregfile_128x64
set macros [list $descriptor_macro $staging_macro]
set lane_cell mayfly_lane
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/mayfly_lane"}]
set lane_lef $lane_dir/mayfly_lane.lef
proc lane_lib {corner} {
  return $::lane_dir/mayfly_lane_$corner.lib
}

# synthesis
set synth_corner SS

# Floorplan, in um; the spine width follows from the synthesized area. The port strips are wider than their
# units need, because the repeaters of the crossings over the lane columns stand in them.
set core_utilization 0.52
# the specification's die area, um2, which the spine's width gives way to
set die_area_limit 112800.0
set west_strip 8.0
set east_strip 6.0
set north_margin 16.0
set south_margin 16.0
set lane_channel 12.0

# Routing-only corridors along the lanes' pin edges in the spine and between each port strip and its lanes. The
# spine's vertical wiring to the lanes' pins and the crossings' climb to the margins and the channel need about
# as much width again as the cells do, and the corridors keep that width free of cells.
set spine_corridor 5.0
set west_corridor 5.0
set east_corridor 5.0
set macro_halo 1.0
set macro_access 3.0

# height of the band about the channel that the memory rows leave to the merge
set merge_band 80.0

# pins
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set pin_depth 0.15
set result_band 100.0
set egress_reach 20.0

# Power grid: rails, spine straps, and the M7 to M9 mesh that feeds the lanes' M6 straps. The M5 straps take
# the next width that the LEF allows above 120 nm, which lowered the early drop from 3.3% to 2.6% on VDD. M8
# and M9 take the widest strap that keeps the deck's 1 um spacing of wide wires at 6 um a rail, since their
# drop sets the top's share. The M7 straps over the lanes stand 2 um apart, not 3, since run 13's early VSS peak
# (2.51%) stood at the lanes' centres, at the end of their feed through M7.
set rail_pitch 0.54
set strap_m5 {-width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m7 {-width 0.544 -spacing 0.456 -pitch 2.0 -offset 0.5}
set strap_m8 {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5}
set strap_m9 {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5}
# Cuts in each M5 to M8 stack under an M8 strap, one column of pads on M6 (see pdn.tcl). At the platform's 11.8, 8.2 and
# 8.2 ohm a cut of V5, V6 and V7, eight rows put 3.5 ohm in each stack, a few tenths of a millivolt at its share of
# the spine's current, and close 12 of the 31 M6 tracks under the strap instead of all of them.
set m5_m8_rows 8
set bump_pitch 50.0
set bump_pad 16.0

# placement and routing
# At 0.70 the spine's middle took the transfer queues, the merge and the channel's landings at well over the
# spine's mean and overflowed by 1,626 at global route; 0.60 left 343 (run 13).
set place_density 0.60
set max_phi_coef 1.02
set max_wire_length 300

# Crossings per micron of band height, about half of the 64 horizontal tracks a micron on M2, M4 and M6, and
# the buffers of their chains. Two stations over a lane keep each span near 60 um, where a BUFx4 meets the
# 320 ps slew limit at SS with room for the detour to its row.
set crossing_tracks 30
set crossing_stations 2
set station_width 5.0
set crossing_buffer BUFx6f_ASAP7_75t_R
set repeater_buffer BUFx4_ASAP7_75t_R
set landing_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# scan: chains 32 to 46 hold the core_clk flops and 47 the hclk flops
set scan_chain_limit 1000
set core_chains {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46}
set hclk_chains {47}

# clock tree and timing repair
set repair_corners {SS FF}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leg_length 60.0
set port_skew_limit 44.4

# The memories are clocked this far ahead of the registers, because their inputs need 50 ps of hold and their
# read data leaves late.
set memory_lead 40.0
set setup_margin 5
set hold_margin 5
set route_adjustment 0.25
# Global-route capacity held back a layer for detailed routing: the pin layers keep the shared 0.25, and the upper
# layers, which carry no cell pins, keep less. Over the spine's memory rows M6 is the only horizontal layer.
set route_layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.10 M7 0.10}
set grt_repair_iterations 300

# placement estimates of signal wires for the setup repairs, against the platform's (top_session.tcl)
set signal_wire_scale 1.3
