# core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# test enable
# scan_en is held low in functional operation. The flow leaves it free and times it as an input, so that the shift paths get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en only changes between shifts at 10 ns, so the flow gives it ten core cycles.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# drivers and loads
set inputs [get_ports {rst_n in_*_data* in_*_keep* in_*_end in_union bist_start scan_en scan_in*}]
set handshakes [get_ports {in_a_valid in_b_valid out_ready}]
set outputs [all_outputs]
set results [get_ports {out_valid out_data* out_keep* out_end}]
# The lane's views are written without drivers, since write_timing_model would count a driver into every arc.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $outputs
set_load 10 $results

# port budgets, 60% of the period outside the lane
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 533.3
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# The handshake inputs come straight from the top's flops beside the lane's pin edge and feed the lane's clock
# gates, whose clock arrives a gated subtree ahead of the registers. They get 40% of the period outside.
set_input_delay {*}$outside -max 355.6 $handshakes
set_input_delay {*}$outside -min 0 $handshakes
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
