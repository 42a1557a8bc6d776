.PHONY: FORCE
FORCE:

# A stage's .sum holds the hash of its inputs and settings and is rewritten
# only when that hash changes, so stages redo on content, not on dates.
content_sum = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := $(wildcard flow/common/*.tcl) $(FLOW_TOOL_HOOKS)

# one place-and-route stage: $(call pnr_stage,level,script)
pnr_stage = FLOW_DESIGN=$(1) FLOW_OUT=build/flow/$(1) FLOW_SDC=$($(1)_SDC) \
  FLOW_FLAVOURS="$($(1)_FLAVOURS)" $(PNR_RUN) $(2) > $(@D)/$(basename $(@F)).log 2>&1 \
  || { tail -30 $(@D)/$(basename $(@F)).log; exit 1; }

# a stage of a level, redone when its script, the level's NAME_SETUP files or
# the stage before change: $(call pnr_rules,level,stage,output of the stage before)
define pnr_rules
build/flow/$(1)/$(2).sum: build/flow/$(1)/$(3) FORCE
	$$(call content_sum,$$< $$($(1)_SETUP) flow/$(1)/$(2).tcl)

build/flow/$(1)/$(2).odb: build/flow/$(1)/$(2).sum
	$$(call pnr_stage,$(1),flow/$(1)/$(2).tcl)
endef

# rmc_bank
BANK := build/flow/rmc_bank
rmc_bank_FINAL := final
rmc_bank_RTL := rtl/rmc_pkg.sv rtl/rmc_bank_pkg.sv rtl/rmc_bank.sv rtl/rmc_bank_inq.sv \
  rtl/rmc_bank_lookup.sv rtl/rmc_bank_queue.sv rtl/rmc_bank_scrub.sv rtl/rmc_mshr.sv \
  rtl/rmc_clock_gate.sv rtl/rmc_sram_data.sv rtl/rmc_sram_tag.sv
rmc_bank_SDC := constraints/rmc_bank.sdc
rmc_bank_FLAVOURS := LVT RVT SLVT
rmc_bank_RESETS := rst_n
rmc_bank_SETUP := $(FLOW_COMMON) flow/rmc_bank/setup.tcl $(rmc_bank_SDC)

$(BANK)/synth.sum: FORCE
	$(call content_sum,$(rmc_bank_RTL) $(rmc_bank_SDC) $(SYNTH_SCRIPTS),$(rmc_bank_FLAVOURS) $(rmc_bank_PARAMETERS))

$(eval $(call pnr_rules,rmc_bank,floorplan,synth.v))
$(eval $(call pnr_rules,rmc_bank,scan,floorplan.odb))
$(eval $(call pnr_rules,rmc_bank,grid,scan.odb))
$(eval $(call pnr_rules,rmc_bank,place,grid.odb))
$(eval $(call pnr_rules,rmc_bank,cts,place.odb))
$(eval $(call pnr_rules,rmc_bank,groute,cts.odb))
$(eval $(call pnr_rules,rmc_bank,route,groute.odb))
$(eval $(call pnr_rules,rmc_bank,eco,route.odb))
$(eval $(call pnr_rules,rmc_bank,final,eco.odb))

# detailed routing takes most of the run, so it gets more threads
$(BANK)/route.odb $(BANK)/eco.odb: private THREADS := 8

# layout
kit_query = $(shell printf 'source flow/common/kit.tcl\nputs %s\n' '$(1)' | tclsh)
LAYOUT_LEFS = $(call kit_query,"$$kit_tech_lef [lmap flavour {$(1)} {kit_cell_lef $$flavour}] [kit_macro_lefs]")

$(BANK)/final.def $(BANK)/final.v $(BANK)/final.spef: $(BANK)/final.odb ;
$(BANK)/final.gds: $(BANK)/final.def flow/common/stream.py flow/common/kit.tcl
	$(PYTHON_EXE) flow/common/stream.py --def $< --out $@ --lef $(call LAYOUT_LEFS,$(rmc_bank_FLAVOURS)) \
	  --tech $(call kit_query,$$kit_layout_tech) --cells $(call kit_query,$$kit_cell_gds) \
	  --empty '$(call kit_query,[join $$kit_empty_cells |])' > $(BANK)/stream.log 2>&1 \
	  || { tail -20 $(BANK)/stream.log; exit 1; }
	tail -1 $(BANK)/stream.log

# views for the top, one corner a session
$(BANK)/views/rmc_bank.lef: $(BANK)/final.odb ;
$(BANK)/views/rmc_bank_%.lib: $(BANK)/final.odb flow/rmc_bank/views.tcl $(rmc_bank_SETUP)
	FLOW_VIEW_CORNER=$* $(call pnr_stage,rmc_bank,flow/rmc_bank/views.tcl)

$(BANK)/check.ok: $(BANK)/place.odb flow/rmc_bank/check.tcl flow/common/checks.tcl
	$(call pnr_stage,rmc_bank,flow/rmc_bank/check.tcl)
	touch $@

$(BANK)/place.png: $(BANK)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(BANK)/place.def PICTURE_PNG=$@ FLOW_FLAVOURS="$(rmc_bank_FLAVOURS)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(BANK)/picture.log 2>&1

# picture of the routed bank, taken fine and scaled down, with the spare
# clusters ringed
runs/rmc_bank_route.png: $(BANK)/final.def flow/common/picture.tcl flow/common/mark_spares.py
	PICTURE_DEF=$< PICTURE_PNG=$(BANK)/route_full.png FLOW_FLAVOURS="$(rmc_bank_FLAVOURS)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(BANK)/picture.log 2>&1 \
	  || { tail -20 $(BANK)/picture.log; exit 1; }
	python3 flow/common/mark_spares.py --def $< --picture $(BANK)/route_full.png --out $@ --colors 64

rmc_bank_NETLIST := $(BANK)/place.v
$(BANK)/place.v: $(BANK)/place.odb ;
rmc_bank_CLOCKS := clk
build/equivalence/rmc_bank/pass: $(rmc_bank_NETLIST)

.PHONY: bank-synth bank-floorplan bank-scan bank-grid bank-place bank-cts bank-groute bank-route bank-eco bank-final bank-gds bank-views bank-equivalence bank-picture bank-route-picture bank-cells ci-bank-flow
bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-scan: $(BANK)/scan.odb
bank-grid: $(BANK)/grid.odb
bank-place: $(BANK)/place.odb
bank-cts: $(BANK)/cts.odb
bank-groute: $(BANK)/groute.odb
bank-route: $(BANK)/route.odb
bank-eco: $(BANK)/eco.odb
bank-final: $(BANK)/final.odb
bank-gds: $(BANK)/final.gds
bank-views: $(BANK)/views/rmc_bank.lef $(foreach corner,slow typical fast,$(BANK)/views/rmc_bank_$(corner).lib)
bank-equivalence: build/equivalence/rmc_bank/pass
bank-picture: $(BANK)/place.png
bank-route-picture: runs/rmc_bank_route.png

bank-cells: $(BANK)/synth.v
	@tclsh flow/common/cells.tcl $<

# synthesis through placement at full size, the checks, then equivalence
ci-bank-flow: $(BANK)/check.ok build/equivalence/rmc_bank/pass

-include flow/rmc_top/rmc_top.mk
