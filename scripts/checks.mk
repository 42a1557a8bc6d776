# the project's own checks of the targets that sign-off does not measure
CHECKS := build/checks
CHECK_LEVELS := rmc_top rmc_bank
CHECK_SESSIONS := func_SS func_FF shift_SS shift_FF

# Inputs are the sign-off runs' netlists and parasitics with the flows' final
# layouts. CHECKS_STAGE=flow takes the flows' own final netlists and
# parasitics, and CHECKS_STAGE=place (or cts, groute, route, eco, final) a flow
# stage, with the netlist and parasitics written from its database.
# CHECKS_STAGE_rmc_bank or CHECKS_STAGE_rmc_top sets one level apart. The
# checks name none of these files as prerequisites, so that they never start a
# flow or a sign-off run, and each fails when an input is missing.
CHECKS_STAGE ?= signoff
check_stage = $(or $(CHECKS_STAGE_$(1)),$(CHECKS_STAGE))
check_view = $(CHECKS)/views/$(1)_$(check_stage)
check_netlist = $(or $(check_signoff),$(check_flow),$(check_view)).v
check_spef = $(if $(check_signoff),build/signoff/$(1)/parasitics/$(2),$(or $(check_flow),$(check_view))).spef
check_signoff = $(if $(filter signoff,$(check_stage)),build/signoff/$(1)/layout/final)
check_flow = $(if $(filter flow,$(check_stage)),build/flow/$(1)/$($(1)_FINAL))
check_def = build/flow/$(1)/$(if $(filter signoff flow,$(check_stage)),$($(1)_FINAL),$(check_stage)).def
check_report = build/signoff/$(1)/report.json

CHECK_KIT_LEF := $(PLATFORM_DIR)/lef
CHECK_LEFS := $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_KIT_LEF)/fakeram_256x128.lef $(CHECK_KIT_LEF)/fakeregfile_32x46.lef
CHECK_BANK_LEF := build/flow/rmc_top/rmc_bank.lef
# the simulation takes each cell's function from the typical libraries
CHECK_LIBERTY = $(shell printf 'source flow/common/kit.tcl\nputs [concat {*}[lmap f {RVT LVT SLVT} {kit_liberty TT $$f}]]\n' | tclsh)

.PHONY: checks check-cases check-views
checks: check-flat-timing check-flat-timing-flow check-layout-targets check-scan-shift check-ir-split check-spares
check-cases: check-flat-timing-case check-layout-targets-case check-scan-shift-case check-ir-split-case check-spares-case

# netlist and parasitics of a flow stage, written again when its database is newer
check-views:
	@mkdir -p $(CHECKS)/views
	@set -e; for level in $(CHECK_LEVELS); do \
	  case $$level in rmc_top) stage=$(call check_stage,rmc_top);; *) stage=$(call check_stage,rmc_bank);; esac; \
	  case $$stage in signoff|flow) continue;; esac; \
	  view=$(CHECKS)/views/$${level}_$$stage; database=build/flow/$$level/$$stage.odb; \
	  [ -f $$database ] || { echo "check-views: no $$database"; exit 1; }; \
	  [ $$view.spef -nt $$database ] && continue; \
	  case $$stage in route|eco|final) routed=1;; *) routed=0;; esac; \
	  echo "check-views: $$database"; \
	  VIEW_DB=$$database VIEW_NETLIST=$$view.v VIEW_SPEF=$$view.spef VIEW_ROUTED=$$routed \
	    $(PNR_RUN) scripts/stage_views.tcl > $$view.log 2>&1 || { tail -20 $$view.log; exit 1; }; \
	done

# flat timing with the top's SDC, one session a mode and corner:
# $(call flat_timing,folder,constraints added)
define flat_timing
@mkdir -p $(1)
@set -e; for session in $(CHECK_SESSIONS); do \
	  corner=$${session#*_}; \
	  echo "flat timing: $$session"; \
	  rm -rf $(1)/$$session; \
	  FLAT_MODE=$${session%_*} FLAT_CORNER=$$corner FLAT_OUT=$(1)/$$session FLAT_SDC=$(rmc_top_SDC) FLAT_EXTRA_SDC="$(rmc_top_EXTRA_SDC) $(2)" \
	    FLAT_TOP_NETLIST=$(call check_netlist,rmc_top) FLAT_BANK_NETLIST=$(call check_netlist,rmc_bank) \
	    FLAT_TOP_SPEF=$(call check_spef,rmc_top,$$corner) FLAT_BANK_SPEF=$(call check_spef,rmc_bank,$$corner) \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(1)/$$session.log 2>&1 || { tail -20 $(1)/$$session.log; exit 1; }; \
	done
endef

.PHONY: check-flat-timing check-flat-timing-case
check-flat-timing: check-views
	$(call flat_timing,$(CHECKS)/flat_timing)
	python3 scripts/check_flat_timing.py $(CHECKS)/flat_timing

# The same check on the flow's extraction of the top, with the bank's from
# sign-off. Sign-off's extraction reads the top's wide trunk wires at the
# minimum width (signoff/pending), so this one stands in for the clock
# budgets that those wires set.
.PHONY: check-flat-timing-flow
check-flat-timing-flow:
	+$(MAKE) --no-print-directory check-flat-timing CHECKS_STAGE_rmc_top=flow CHECKS=$(CHECKS)/flow_top

# a clock that reaches the pin 150 ps late must fail the bank pin budget and
# the insertion limit, and reg_clk 150 ps late its own budget
check-flat-timing-case: check-views
	$(call flat_timing,$(CHECKS)/cases/flat_timing,tests/cases/flat_timing_late_clock.sdc)
	! python3 scripts/check_flat_timing.py $(CHECKS)/cases/flat_timing > $(CHECKS)/cases/flat_timing.txt
	grep "^FAIL flat_bank_pin_ps" $(CHECKS)/cases/flat_timing.txt
	grep "^FAIL flat_insertion_ps" $(CHECKS)/cases/flat_timing.txt
	grep "^FAIL flat_reg_clk_ps" $(CHECKS)/cases/flat_timing.txt

# hold buffers, Vt mix, partition utilization and channels
CHECK_LAYOUT = python3 scripts/check_layout_targets.py --lef $(CHECK_LEFS) $(CHECK_BANK_LEF) \
  --top-def $(call check_def,rmc_top)

.PHONY: check-layout-targets check-layout-targets-case
check-layout-targets:
	$(CHECK_LAYOUT) --bank-def $(call check_def,rmc_bank)

# a bank with every cell swapped to SLVT must fail the Vt mix of the bank and
# of the whole, and nothing else
check-layout-targets-case:
	@mkdir -p $(CHECKS)/cases
	sed -f tests/cases/layout_targets_all_slvt.sed $(call check_def,rmc_bank) > $(CHECKS)/cases/all_slvt.def
	! $(CHECK_LAYOUT) --bank-def $(CHECKS)/cases/all_slvt.def > $(CHECKS)/cases/all_slvt.txt
	grep "^FAIL slvt_cells_bank_pct" $(CHECKS)/cases/all_slvt.txt
	grep "^FAIL slvt_cells_flat_pct" $(CHECKS)/cases/all_slvt.txt
	test `grep -c "^FAIL" $(CHECKS)/cases/all_slvt.txt` -eq 2

# spare cells of both levels against the plan, with their inventory
CHECK_SPARES = python3 scripts/check_spares.py --lef $(CHECK_LEFS) $(CHECK_BANK_LEF)

.PHONY: check-spares check-spares-case check-spares-used-case spare-inventory
# The spares that an ECO took are listed from its map (TOP_ECO_USED); an ECO
# that adds new cells takes none.
check_used = $(if $(and $(filter %/eco.def,$(call check_def,rmc_top)),$(TOP_ECO_USED)),--top-used $(TOP_ECO_USED))

check-spares:
	@mkdir -p $(CHECKS)
	$(CHECK_SPARES) --bank-def $(call check_def,rmc_bank) --top-def $(call check_def,rmc_top) $(check_used) \
	  --report $(CHECKS)/spare_inventory.rst

# A gate input moved off its tie onto another net and a spare left PLACED in
# the top must fail those two rules alone.
check-spares-case:
	@mkdir -p $(CHECKS)/cases
	sed -f tests/cases/spares_moved_input.sed $(call check_def,rmc_top) > $(CHECKS)/cases/spares_moved_input.def
	! $(CHECK_SPARES) --top-def $(CHECKS)/cases/spares_moved_input.def $(check_used) > $(CHECKS)/cases/spares_moved_input.txt
	cat $(CHECKS)/cases/spares_moved_input.txt
	grep -q "^FAIL spare_gate_inputs_top: .* spare_epoch_0_nand2_0/A on rst_n$$" $(CHECKS)/cases/spares_moved_input.txt
	grep -q "^FAIL spare_fixed_top: .* spare_spine_3_buf4_0 PLACED$$" $(CHECKS)/cases/spares_moved_input.txt
	test `grep -c "^FAIL" $(CHECKS)/cases/spares_moved_input.txt` -eq 2
	rm $(CHECKS)/cases/spares_moved_input.def

# A spare of an ECO's list of used spares with an input back on its tie must
# fail the list's rule alone. Only a top made by an ECO has such a list.
check-spares-used-case:
	@mkdir -p $(CHECKS)/cases
	sed -f tests/cases/spares_used_idle.sed $(call check_def,rmc_top) > $(CHECKS)/cases/spares_used_idle.def
	! $(CHECK_SPARES) --top-def $(CHECKS)/cases/spares_used_idle.def $(check_used) > $(CHECKS)/cases/spares_used_idle.txt
	cat $(CHECKS)/cases/spares_used_idle.txt
	grep -q "^FAIL spare_used_top: .* spare_port_0_buf4_7/A on spare_port_0_low" $(CHECKS)/cases/spares_used_idle.txt
	test `grep -c "^FAIL" $(CHECKS)/cases/spares_used_idle.txt` -eq 1
	rm $(CHECKS)/cases/spares_used_idle.def

spare-inventory: check-spares
	cp $(CHECKS)/spare_inventory.rst runs/spare_inventory.rst

# scan shift through every chain, with the totals of each clock and the
# balance of the clk chains
SCAN_SHIFT = python3 scripts/scan_shift.py --bank $(call check_netlist,rmc_bank) --lef $(CHECK_LEFS) \
  --liberty $(CHECK_LIBERTY) --models sim/fakeram_256x128.sv sim/fakeregfile_32x46.sv --threads $(THREADS)

.PHONY: check-scan-shift check-scan-shift-case
check-scan-shift: check-views
	$(SCAN_SHIFT) --top $(call check_netlist,rmc_top) --out $(CHECKS)/scan_shift

# One scan input tied low in the top's netlist must fail that chain alone.
# Bank 0 moved behind chain 8, which leaves chain 0 with its segment alone,
# must fail the balance and nothing else.
check-scan-shift-case: check-views
	@mkdir -p $(CHECKS)/cases
	sed -f tests/cases/scan_shift_broken_link.sed $(call check_netlist,rmc_top) > $(CHECKS)/cases/broken_link.v
	! $(SCAN_SHIFT) --top $(CHECKS)/cases/broken_link.v --out $(CHECKS)/cases/scan_shift > $(CHECKS)/cases/broken_link.txt
	cat $(CHECKS)/cases/broken_link.txt
	test `grep -c "^FAIL scan_chain_" $(CHECKS)/cases/broken_link.txt` -eq 1
	sed -z -E -f tests/cases/scan_shift_unbalanced.sed $(call check_netlist,rmc_top) > $(CHECKS)/cases/unbalanced.v
	! $(SCAN_SHIFT) --top $(CHECKS)/cases/unbalanced.v --out $(CHECKS)/cases/scan_balance > $(CHECKS)/cases/unbalanced.txt
	cat $(CHECKS)/cases/unbalanced.txt
	grep "^FAIL scan_balance" $(CHECKS)/cases/unbalanced.txt
	test `grep -c "^FAIL" $(CHECKS)/cases/unbalanced.txt` -eq 1

# static drop of both levels added per rail
.PHONY: check-ir-split check-ir-split-case
check-ir-split:
	python3 scripts/check_ir_split.py --bank $(call check_report,rmc_bank) --top $(call check_report,rmc_top)

# a top at 2.24% on VSS over a bank at 0.87% must fail VSS alone
check-ir-split-case:
	@mkdir -p $(CHECKS)/cases
	! python3 scripts/check_ir_split.py --bank tests/cases/ir_split/rmc_bank.json \
	  --top tests/cases/ir_split/rmc_top.json > $(CHECKS)/cases/ir_split.txt
	grep "^FAIL ir_drop_VSS_pct" $(CHECKS)/cases/ir_split.txt
	test `grep -c "^FAIL" $(CHECKS)/cases/ir_split.txt` -eq 1

# the top's port arcs in its slow view against the specification's budgets,
# counted from the insertion measured in the same session
CHECK_PORT_BUDGETS = python3 scripts/check_port_budgets.py --insertion $(HANDOFF)/rmc_top/rmc_top_slow_insertion.tsv \
  --limits signoff/rmc_top.limits.toml --design designs/rmc_top.json --groups 'sm_*' 'link_*' 'reg_*'

.PHONY: check-port-budgets check-port-budgets-case
check-port-budgets:
	$(CHECK_PORT_BUDGETS) --liberty $(HANDOFF)/rmc_top/rmc_top_slow.lib

# a link input whose setup arc is 900 ps must fail the link inputs alone
check-port-budgets-case:
	@mkdir -p $(CHECKS)/cases
	sed -f tests/cases/port_budgets_late_link.sed $(HANDOFF)/rmc_top/rmc_top_slow.lib > $(CHECKS)/cases/late_link.lib
	! $(CHECK_PORT_BUDGETS) --liberty $(CHECKS)/cases/late_link.lib > $(CHECKS)/cases/late_link.txt
	cat $(CHECKS)/cases/late_link.txt
	grep -q "^FAIL port_budget_link_inputs: .* worst link_fill_valid," $(CHECKS)/cases/late_link.txt
	test `grep -c "^FAIL" $(CHECKS)/cases/late_link.txt` -eq 1
