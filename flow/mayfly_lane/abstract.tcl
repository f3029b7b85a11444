source flow/lib/session.tcl
source flow/mayfly_lane/setup.tcl

# scan_en stays free so that the views carry the shift arcs, and the ports get no drivers
set flow_scan_free 1
set no_port_drivers 1
set ::clock_tree_built 1

set corner $::env(CORNER)
open_stage $build_dir/final/$design_name.odb $corner $sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design_name.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $build_dir/${design_name}_$corner.lib

# mean register clock latency, which the top's tree allows for at the lane's clock pin
set latency [open $build_dir/${design_name}_clock_$corner.txt w]
puts $latency [format %.1f [mean_clock_arrival core_clk]]
close $latency

if {$corner eq $synth_corner} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
