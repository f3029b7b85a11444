source constraints/mayfly_sju.sdc

# a third operand port that the design does not have
set_input_delay -clock core_clk -max 400 [get_ports s_c_tdata*]
