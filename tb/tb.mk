# testbench sources and runs, and the Verilator build that sign-off also uses

TB_TOP = rmc_tb
TB_FILES = tb/rmc_tb_pkg.sv tb/rmc_tb.sv
TB_DEPENDS = $(wildcard tb/*.sv tb/*.svh)
TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rmc_top.json"))["files"]))')
TB_MODELS = $(sort $(wildcard sim/*.sv))
TB_SOURCES = $(TB_RTL) $(TB_MODELS) $(TB_FILES)
TB_BUILD = build/tb
TB_PERIOD_NS = 1.0

# one entry a run, a comma standing for each space between plusargs
TB_RUNS = test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 test=storm \
  test=reset_core,seed=4 test=reset_reg,seed=5 test=registers test=credits \
  test=directed_order test=directed_acquire test=peer_enable

tb_plusargs = $$(echo "+$(1)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)

# a run passes when BENCH PASS is the last verdict and nothing failed before it
tb_passed = ! grep -q -e '^BENCH FAIL' -e '^MISMATCH' -e '%Error' -e 'Assertion failed' $(1) && \
  grep '^BENCH ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

$(TB_BUILD)/verilator/$(TB_TOP): $(TB_DEPENDS) $(TB_RTL) $(TB_MODELS) designs/rmc_top.json
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) $(TB_SOURCES)

.PHONY: bench-verilator
bench-verilator: $(TB_BUILD)/verilator/$(TB_TOP)
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $(call tb_plusargs,$$run) > $$log 2>&1; \
	  seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if $(call tb_passed,$$log); then echo "pass  $$run  $${seconds}s"; else echo "FAIL  $$run  $$log"; status=1; fi; \
	done; exit $$status
