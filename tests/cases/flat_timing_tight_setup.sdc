source constraints/mayfly_sju.sdc

# setup uncertainty of most of the period, so that every long core path fails
set_clock_uncertainty -setup 800 [get_clocks core_clk]
