NETLIST_SIM_BUILD ?= build/netlist_sim
LANE_NETLIST ?= build/mayfly_lane/final/mayfly_lane.v
TOP_NETLIST ?= build/mayfly_sju/final/mayfly_sju.v
netlist_sim_cells := $(NETLIST_SIM_BUILD)/cells

.PHONY: scan-shift bist-gates netlist-sim-selftest placed-netlists

# netlists of the placed databases, to run the checks before the final netlists exist
PLACED_LANE_DB ?= $(LANE_BUILD)/4_3_detail_place.odb
PLACED_TOP_DB ?= $(SJU_BUILD)/5_detail.odb
placed-netlists:
	@mkdir -p $(NETLIST_SIM_BUILD)/placed
	echo 'read_db $(PLACED_LANE_DB); write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $(NETLIST_SIM_BUILD)/placed/mayfly_lane.v' \
	  | $(OPENROAD) -no_init -no_splash -exit
	echo 'read_db $(PLACED_TOP_DB); write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $(NETLIST_SIM_BUILD)/placed/mayfly_sju.v' \
	  | $(OPENROAD) -no_init -no_splash -exit

# a pattern through every scan chain of the lane alone and of the whole unit
scan-shift:
	@status=0; \
	tclsh scripts/scan_shift.tcl -out $(NETLIST_SIM_BUILD)/scan_lane -cells $(netlist_sim_cells) \
	  -top mayfly_lane -netlists "$(LANE_NETLIST)" || status=1; \
	tclsh scripts/scan_shift.tcl -out $(NETLIST_SIM_BUILD)/scan_top -cells $(netlist_sim_cells) \
	  -top mayfly_sju -netlists "$(TOP_NETLIST) $(LANE_NETLIST)" || status=1; \
	exit $$status

# memory BIST of all 42 macros on the unit's netlist with its four lanes
bist-gates:
	@tclsh scripts/bist_gates.tcl -out $(NETLIST_SIM_BUILD)/bist -cells $(netlist_sim_cells) \
	  -netlists "$(TOP_NETLIST) $(LANE_NETLIST)"

# Each scan case damages a copy of a netlist, and each BIST case makes one data bit of one macro model stuck.
# A case passes only when the check fails on it and names the chain or the macro.
scan_shift_cases := lane_swapped lane_stuck lane_short lane_long top_swapped

scan_shift_trace_lane_swapped := scan: chain 2 ends on scan_out\[3\]
scan_shift_shift_lane_swapped := scan: chain 2 FAIL
scan_shift_trace_lane_stuck := scan: chain 6 broken after
scan_shift_shift_lane_stuck := scan: chain 6 FAIL, the pattern does not come out
scan_shift_trace_lane_short := scan: scan flops outside every chain: 1,
scan_shift_shift_lane_short :=
scan_shift_trace_lane_long := scan: chain 3 holds [0-9]+ flops, above the limit
scan_shift_shift_lane_long := scan: chain 3 FAIL
scan_shift_trace_top_swapped := scan: chain 8 ends on scan_out\[9\]
scan_shift_shift_top_swapped := scan: chain 8 FAIL

bist_gates_cases := lane_bank staging
bist_gates_swap := sim/fakeram7_256x32.sv=tests/cases/bist_fakeram7_256x32_stuck.sv \
  sim/fakeregfile_128x64.sv=tests/cases/bist_fakeregfile_128x64_stuck.sv
bist_gates_macro_lane_bank := u_lane2.u_bank_a1
bist_gates_fail_lane_bank := macro 26 (lane 2 A bank 1) failed
bist_gates_macro_staging := u_staging_ram3
bist_gates_fail_staging := macro 4 (staging memory 3) failed

netlist-sim-selftest: $(addprefix scan-shift-case-,$(scan_shift_cases)) $(addprefix bist-gates-case-,$(bist_gates_cases))
	@echo "netlist simulation self-test: the checks failed on all $(words $(scan_shift_cases) $(bist_gates_cases)) bad inputs"

.PHONY: $(addprefix scan-shift-case-,$(scan_shift_cases))
$(addprefix scan-shift-case-,$(scan_shift_cases)): scan-shift-case-%:
	@out=$(NETLIST_SIM_BUILD)/selftest/scan_$*; \
	mkdir -p $$out; \
	if [ "$(filter top_%,$*)" ]; then \
	  source=$(TOP_NETLIST); top=mayfly_sju; blocks="$(LANE_NETLIST)"; \
	else \
	  source=$(LANE_NETLIST); top=mayfly_lane; blocks=""; \
	fi; \
	if ! tclsh tests/cases/scan_faults.tcl $* $$source $$out/damaged.v; then \
	  echo "scan-shift case $*: the bad netlist was not made"; exit 1; \
	fi; \
	if tclsh scripts/scan_shift.tcl -out $$out -cells $(netlist_sim_cells) -top $$top \
	    -netlists "$$out/damaged.v $$blocks" > $$out/check.log 2>&1; then \
	  echo "scan-shift case $*: the check passed on a bad input"; exit 1; \
	fi; \
	if ! grep -Eq '$(scan_shift_trace_$*)' $$out/check.log; then \
	  echo "scan-shift case $*: the trace did not report '$(scan_shift_trace_$*)', see $$out/check.log"; exit 1; \
	fi; \
	if [ -n '$(scan_shift_shift_$*)' ] && ! grep -Eq '$(scan_shift_shift_$*)' $$out/check.log; then \
	  echo "scan-shift case $*: the shift did not report '$(scan_shift_shift_$*)', see $$out/check.log"; exit 1; \
	fi; \
	echo "scan-shift case $*: the check failed as it must:"; \
	grep -E '$(scan_shift_trace_$*)' $$out/check.log | head -1; \
	if [ -n '$(scan_shift_shift_$*)' ]; then grep -E '$(scan_shift_shift_$*)' $$out/check.log | head -1; fi

.PHONY: $(addprefix bist-gates-case-,$(bist_gates_cases))
$(addprefix bist-gates-case-,$(bist_gates_cases)): bist-gates-case-%:
	@out=$(NETLIST_SIM_BUILD)/selftest/bist; \
	mkdir -p $$out; \
	if tclsh scripts/bist_gates.tcl -out $$out -cells $(netlist_sim_cells) -run $* -swap "$(bist_gates_swap)" \
	    -netlists "$(TOP_NETLIST) $(LANE_NETLIST)" -plusargs +stuck_macro=$(bist_gates_macro_$*) > $$out/$*.check.log 2>&1; then \
	  echo "bist-gates case $*: the check passed on a bad input"; exit 1; \
	fi; \
	if ! grep -Fq 'bist: FAIL $(bist_gates_fail_$*)' $$out/$*.check.log \
	    || [ $$(grep -c 'failed$$' $$out/$*.check.log) != 1 ]; then \
	  echo "bist-gates case $*: the check did not report only '$(bist_gates_fail_$*)', see $$out/$*.check.log"; exit 1; \
	fi; \
	echo "bist-gates case $*: the check failed as it must: $$(grep -F 'bist: FAIL macro' $$out/$*.check.log)"
