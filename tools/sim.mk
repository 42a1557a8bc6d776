# testbench runs in the simulator, which keeps four states
SIM := poppy
SIM_OPTIONS = --timescale 1ns/1ps -Itb --top $(TB_TOP) --cache $(TB_BUILD)/sim/cache

# a short run with both resets, in which no control output may be unknown after reset; the
# functional verdict is shown but judged by the bench runs
XCHECK_RUN = test=reset_core,seed=4
XCHECK_BAD = tests/cases/xcheck/rmc_link_tx.sv

.PHONY: bench xcheck xcheck-bad
bench:
	@mkdir -p $(TB_BUILD)/sim
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/sim/$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) $(TB_SOURCES) $(call tb_plusargs,$$run) > $$log 2>&1; \
	  if $(call tb_passed,$$log); then echo "pass  $$run"; else echo "FAIL  $$run  $$log"; status=1; fi; \
	done; exit $$status

xcheck:
	@mkdir -p $(TB_BUILD)/sim
	@log=$(TB_BUILD)/sim/xcheck.log; \
	$(SIM) sim $(SIM_OPTIONS) $(TB_SOURCES) $(call tb_plusargs,$(XCHECK_RUN)) > $$log 2>&1; \
	if grep -q '^BENCH ' $$log && ! grep -q FOURSTATE $$log; then echo "pass  xcheck ($$(grep '^FIGURE cycles' $$log), $$(grep '^BENCH ' $$log | tail -n 1))"; \
	else echo "FAIL  xcheck  $$log"; exit 1; fi

# the same run on a copy of the RTL with the link credit counter left unreset must fail
xcheck-bad:
	@mkdir -p $(TB_BUILD)/sim
	@log=$(TB_BUILD)/sim/xcheck-bad.log; \
	$(SIM) sim $(SIM_OPTIONS) $(filter-out rtl/$(notdir $(XCHECK_BAD)),$(TB_RTL)) $(XCHECK_BAD) $(TB_MODELS) $(TB_FILES) \
	  $(call tb_plusargs,$(XCHECK_RUN)) > $$log 2>&1; \
	if grep -q '^MISMATCH.*FOURSTATE' $$log; then echo "pass  xcheck-bad: $$(grep -m 1 FOURSTATE $$log)"; \
	else echo "FAIL  xcheck-bad: the unreset flop went unseen  $$log"; exit 1; fi
