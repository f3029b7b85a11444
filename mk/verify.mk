VERIFY_BUILD ?= build/verify

.PHONY: four-state four-state-selftest

# no control output of the unit or of a lane is unknown after reset (Icarus, four-state)
four-state:
	tclsh scripts/four_state.tcl -out $(VERIFY_BUILD)/four_state

# Each case swaps in a copy of one source with a control flop left without its reset.
# A case passes only when the check fails on it and names the output that the flop drives.
four_state_cases := egress_count regfile_hreadyout march_fail

four_state_source_egress_count := rtl/mayfly_egress.sv
four_state_output_egress_count := m_r_tvalid
four_state_source_regfile_hreadyout := rtl/mayfly_regfile.sv
four_state_output_regfile_hreadyout := hreadyout
four_state_source_march_fail := rtl/mayfly_march_engine.sv
four_state_output_march_fail := lane bist_fail

four-state-selftest: $(addprefix four-state-case-,$(four_state_cases))
	@echo "four-state self-test: the check failed on all $(words $(four_state_cases)) bad inputs"

.PHONY: $(addprefix four-state-case-,$(four_state_cases))
$(addprefix four-state-case-,$(four_state_cases)): four-state-case-%:
	@mkdir -p $(VERIFY_BUILD)/four_state_$*
	@if tclsh scripts/four_state.tcl -out $(VERIFY_BUILD)/four_state_$* \
	    -swap $(four_state_source_$*)=tests/cases/four_state_$*_unreset.sv > $(VERIFY_BUILD)/four_state_$*/check.log 2>&1; then \
	  echo "four-state case $*: the check passed on a bad input"; exit 1; \
	elif grep -q "^FOUR-STATE FAIL $(four_state_output_$*) is" $(VERIFY_BUILD)/four_state_$*/check.log; then \
	  echo "four-state case $*: the check failed as it must: $$(grep -m 1 '^FOUR-STATE FAIL' $(VERIFY_BUILD)/four_state_$*/check.log)"; \
	else \
	  echo "four-state case $*: the check failed without naming $(four_state_output_$*), see $(VERIFY_BUILD)/four_state_$*/check.log"; \
	  tail -n 5 $(VERIFY_BUILD)/four_state_$*/check.log; exit 1; \
	fi
