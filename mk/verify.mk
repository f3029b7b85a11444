VERIFY_BUILD ?= build/verify

.PHONY: four-state four-state-selftest

# no control output of the unit or of a lane is unknown after reset (Icarus, four-state)
four-state:
	tclsh scripts/four_state.tcl -out $(VERIFY_BUILD)/four_state

# Each case swaps in a copy of one source with a control flop left without its reset, or with a fault that
# stops the check's job. A case passes only when the check fails on it with the expected line.
# The operand feed's case reads limit[] at a signed index that falls outside it for the upper half of a beat,
# so the job's beat is never popped and the check must miss its result beats.
four_state_cases := egress_count regfile_hreadyout march_fail operand_feed_signed_index

four_state_source_egress_count := rtl/mayfly_egress.sv
four_state_failure_egress_count := m_r_tvalid is
four_state_source_regfile_hreadyout := rtl/mayfly_regfile.sv
four_state_failure_regfile_hreadyout := hreadyout is
four_state_source_march_fail := rtl/mayfly_march_engine.sv
four_state_failure_march_fail := lane bist_fail is
four_state_source_operand_feed_signed_index := rtl/mayfly_operand_feed.sv
four_state_failure_operand_feed_signed_index := 0 result beats

four-state-selftest: $(addprefix four-state-case-,$(four_state_cases))
	@echo "four-state self-test: the check failed on all $(words $(four_state_cases)) bad inputs"

.PHONY: $(addprefix four-state-case-,$(four_state_cases))
$(addprefix four-state-case-,$(four_state_cases)): four-state-case-%:
	@mkdir -p $(VERIFY_BUILD)/four_state_$*
	@if tclsh scripts/four_state.tcl -out $(VERIFY_BUILD)/four_state_$* \
	    -swap $(four_state_source_$*)=$(wildcard tests/cases/four_state_$*.sv tests/cases/four_state_$*_unreset.sv) \
	    > $(VERIFY_BUILD)/four_state_$*/check.log 2>&1; then \
	  echo "four-state case $*: the check passed on a bad input"; exit 1; \
	elif grep -q "^FOUR-STATE FAIL $(four_state_failure_$*)" $(VERIFY_BUILD)/four_state_$*/check.log; then \
	  echo "four-state case $*: the check failed as it must: $$(grep -m 1 '^FOUR-STATE FAIL $(four_state_failure_$*)' $(VERIFY_BUILD)/four_state_$*/check.log)"; \
	else \
	  echo "four-state case $*: the check failed without \"$(four_state_failure_$*)\", see $(VERIFY_BUILD)/four_state_$*/check.log"; \
	  tail -n 5 $(VERIFY_BUILD)/four_state_$*/check.log; exit 1; \
	fi

.PHONY: hresetn-assert hresetn-assert-selftest

# an asynchronous assertion of hresetn swept over an abandoned write: the core executes that write or nothing
hresetn_sources := rtl/mayfly_sync.sv rtl/mayfly_regfile.sv

define hresetn_run
	@mkdir -p $(VERIFY_BUILD)/$(1)
	@timeout 300 iverilog -g2012 -s hresetn_assert_tb -o $(VERIFY_BUILD)/$(1)/sim.vvp $(2) tests/hresetn_assert_tb.sv \
	  > $(VERIFY_BUILD)/$(1)/compile.log 2>&1 || { echo "HRESETN FAIL iverilog, see $(VERIFY_BUILD)/$(1)/compile.log"; exit 1; }
	@timeout 300 vvp -n $(VERIFY_BUILD)/$(1)/sim.vvp > $(VERIFY_BUILD)/$(1)/simulation.log 2>&1 || \
	  { echo "HRESETN FAIL vvp ended with an error or a time-out"; exit 1; }
endef

hresetn-assert:
	$(call hresetn_run,hresetn_assert,$(hresetn_sources))
	@grep -E '^HRESETN' $(VERIFY_BUILD)/hresetn_assert/simulation.log
	@grep -q '^HRESETN PASS' $(VERIFY_BUILD)/hresetn_assert/simulation.log && \
	  ! grep -q '^HRESETN FAIL' $(VERIFY_BUILD)/hresetn_assert/simulation.log

# each bad register file must fail with an access that software did not issue: the one that takes hresetn
# straight into its launch, and the one that launches a write with data sampled two edges before the
# synchronized hresetn can show a fall, the one that launches a write one edge early, and the one whose write
# wait is loaded from the bus at the address-phase edge
hresetn_cases := hresetn_regfile_unsynchronized hresetn_regfile_late_payload hresetn_regfile_write_one_edge_early \
  hresetn_regfile_bus_loaded_wait

hresetn-assert-selftest: $(addprefix hresetn-assert-case-,$(hresetn_cases))

hresetn-assert-case-%:
	$(call hresetn_run,hresetn_assert_case_$*,rtl/mayfly_sync.sv tests/cases/$*.sv)
	@if grep -q '^HRESETN PASS' $(VERIFY_BUILD)/hresetn_assert_case_$*/simulation.log; then \
	  echo "hresetn self-test $*: the check passed on a bad input"; exit 1; \
	elif grep -q '^HRESETN FAIL .*which software did not issue' $(VERIFY_BUILD)/hresetn_assert_case_$*/simulation.log; then \
	  echo "hresetn self-test $*: the check failed as it must: $$(grep -m 1 '^HRESETN FAIL' $(VERIFY_BUILD)/hresetn_assert_case_$*/simulation.log)"; \
	else \
	  echo "hresetn self-test $*: the check failed without an unissued access"; exit 1; \
	fi
