# clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# Shift holds scan_en and scan_mode high; scan_mode takes the core reset straight from its pin.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_r_tdata* m_r_tkeep* m_r_tuser* m_r_tlast m_r_tvalid}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# scan ports, chain 47 on hclk, and the core reset that the tester drives in this mode
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat $core_chain_in core_rst_n]]
set core_test_outputs [get_ports $core_chain_out]
set_input_delay {*}$core_outside -max 3000 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 3000 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$bus_outside -max 3000 [get_ports {scan_in[47]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$bus_outside -max 3000 [get_ports {scan_out[47]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[47]}]

# functional ports at 60% of the shift period
set core_inputs [get_ports {s_a_tdata* s_a_tkeep* s_a_tlast s_a_tvalid s_b_tdata* s_b_tkeep* s_b_tlast s_b_tvalid m_r_tready}]
set core_outputs [get_ports {s_a_tready s_b_tready m_r_tdata* m_r_tkeep* m_r_tuser* m_r_tlast m_r_tvalid}]
set_input_delay {*}$core_outside -max 6000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 6000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$bus_outside -max 6000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 6000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# hresetn may fall at any time. Its fall reaches the hclk domain's flops only through the register file's
# two-stage synchronizer (u_regfile.u_hresetn_sync), which holds their reset high until then. No launch decision
# or request payload reads the port: a request launches from flops only, and a write only once the synchronizer
# shows the port high at the edge after the one that sampled its data. That wait is counted from launch_pending
# by a counter that no bus input loads, so whatever each bus-sampling flop takes at an edge inside the fall's
# window, a write that the fall abandons never takes the values of a manager in reset. Only its release is timed.
set_false_path -fall_from [get_ports hresetn]

# clock domain crossings
# core_clk and hclk stay asynchronous in shift. The functional crossings keep their bound of one core period
# and have no hold check; each chain stays in one domain, so no shift path crosses.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
