# testbench runs in the simulator, which keeps four states
SIM := poppy
# Failures are reported in Verilator's words, which the bench's pass rule reads. In the simulator's own
# words a failed assertion would let the run pass.
SIM_OPTIONS = --timescale 1ns/1ps -Itb --top $(TB_TOP) --cache $(TB_BUILD)/sim/cache --messages verilator

# a short run with both resets, in which no control output may be unknown after reset; the
# functional verdict is shown but judged by the bench runs
XCHECK_RUN = test=reset_core,seed=4
XCHECK_BAD = tests/cases/xcheck/rmc_link_tx.sv

.PHONY: bench xcheck xcheck-bad port-reset-bad port-hold-bad order-bad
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

# runs on a copy of one RTL file changed by a sed script: $(1) file, $(2) script, $(3) run, $(4) log
# The run is left out, and so fails, if the script no longer changes the file.
sim_case = mkdir -p $(TB_BUILD)/sim/cases && rm -f $(4) && sed -f $(2) $(1) > $(TB_BUILD)/sim/cases/$(notdir $(1)) && \
  ! cmp -s $(1) $(TB_BUILD)/sim/cases/$(notdir $(1)) && \
  $(SIM) sim $(SIM_OPTIONS) $(filter-out $(1),$(TB_RTL)) $(TB_BUILD)/sim/cases/$(notdir $(1)) $(TB_MODELS) $(TB_FILES) \
  $(call tb_plusargs,$(3)) > $(4) 2>&1

# the clk side of the register handshake back on the core reset: the assertion on the core's acknowledge
# or on its read data must fail in the sweep of rst_n across an access
PORT_RESET_RUN = test=reset_reg,seed=5
PORT_RESET_BAD = tests/cases/port_reset_core_reset.sed

port-reset-bad:
	@log=$(TB_BUILD)/sim/port-reset-bad.log; \
	$(call sim_case,rtl/rmc_regs.sv,$(PORT_RESET_BAD),$(PORT_RESET_RUN),$$log); \
	lines=$$(grep -n 'core_ack_q && request_q |=>' rtl/rmc_regs.sv | cut -d: -f1 | paste -sd '|'); \
	if [ -n "$$lines" ] && grep -q -E "rmc_regs\.sv:($$lines): Assertion failed" $$log; \
	then echo "pass  port-reset-bad: $$(grep -m 1 -E "rmc_regs\.sv:($$lines): Assertion failed" $$log)"; \
	else echo "FAIL  port-reset-bad: the access made again went unseen  $$log"; exit 1; fi

# the core making and acknowledging an access while rst_n holds the registers in reset: the bench must see
# reg_ack rise while rst_n is low or a write lost, and the assertion on the core's acknowledge in reset must fail
PORT_HOLD_BAD = tests/cases/port_reset_early_ack.sed

port-hold-bad:
	@log=$(TB_BUILD)/sim/port-hold-bad.log; \
	$(call sim_case,rtl/rmc_regs.sv,$(PORT_HOLD_BAD),$(PORT_RESET_RUN),$$log); \
	line=$$(grep -n '!rst_n && !core_ack_q |=> !core_ack_q' rtl/rmc_regs.sv | cut -d: -f1); \
	if [ -n "$$line" ] && grep -q -E "rmc_regs\.sv:$$line: Assertion failed" $$log && \
	  grep -q -E '^MISMATCH.*(reg_ack rose while rst_n was low|not the write)' $$log; \
	then echo "pass  port-hold-bad: $$(grep -m 1 -E '^MISMATCH.*(reg_ack rose while rst_n was low|not the write)' $$log)"; \
	else echo "FAIL  port-hold-bad: the access made in the core reset went unseen  $$log"; exit 1; fi

# stores no longer held behind an older entry of the other channel: a load of a cached sector must miss
# after a younger store
ORDER_RUN = test=directed_order
ORDER_BAD = tests/cases/route_store_unheld.sed

order-bad:
	@log=$(TB_BUILD)/sim/order-bad.log; \
	$(call sim_case,rtl/rmc_bank_route.sv,$(ORDER_BAD),$(ORDER_RUN),$$log); \
	if grep -q '^MISMATCH.*sent its first link request at cycle' $$log; \
	then echo "pass  order-bad: $$(grep -m 1 '^MISMATCH.*sent its first link request at cycle' $$log)"; \
	else echo "FAIL  order-bad: the store passing the load went unseen  $$log"; exit 1; fi
