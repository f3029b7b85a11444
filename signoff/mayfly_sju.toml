include = ["signoff/mayfly_sju.limits.toml", "flow/mayfly_sju/power_sources.toml"]
design = "designs/mayfly_sju.json"
patience = 4

[limits]
# the locked plan size is twice the requirements' 15,000-cell estimate, so the ratio is halved to keep 1.5 times that estimate
size_ratio = 0.75

# ports that the locked budgets leave open: scan ports in func, clocks and
# controls, and every functional port in shift at 60% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "m_r_*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"

[files]
synth = "build/mayfly_sju/1_synth.v"
odb = "build/mayfly_sju/final/mayfly_sju.odb"
gds = "build/mayfly_sju/final/mayfly_sju.gds"

[[mode]]
name = "func"
sdc = ["constraints/mayfly_sju.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mayfly_sju_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "mayfly_lane"
lef = "build/mayfly_lane/mayfly_lane.lef"
gds = "build/mayfly_lane/final/mayfly_lane.gds"
lib = { slow = "build/mayfly_lane/mayfly_lane_SS.lib", typical = "build/mayfly_lane/mayfly_lane_TT.lib", fast = "build/mayfly_lane/mayfly_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are stitched into chains by the flow after global placement"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# four results a cycle from an intersection at the full operand feed
[[goal]]
figure = "bench_intersect_results_per_cycle"
min = 3.98

# crossings between hclk and core_clk, as the specification's clocks section lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge", "u_core_registers.core_irq", "u_core_registers.core_ready", "u_regfile.request"]
reason = "request, acknowledge, core ready and interrupt level each pass a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_error", "u_core_registers.response_read_data"]
to = ["u_regfile.hreadyout", "u_regfile.hresp", "u_regfile.hrdata"]
reason = "read data and error are held while the acknowledge is high and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.request_write", "u_regfile.request_write_data", "u_regfile.request_address"]
to = ["u_core_registers.write", "u_core_registers.table_write_data", "u_core_registers.address"]
reason = "address, write flag and write data are held while the request is high and taken only after the synchronized request"
