# rmc_top
TOP := build/flow/rmc_top
rmc_top_RTL = rtl/rmc_pkg.sv $(filter-out rtl/rmc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
rmc_top_SDC := constraints/rmc_top.sdc
rmc_top_FINAL := final
rmc_top_FLAVOURS := LVT RVT SLVT
rmc_top_RESETS := rst_n reg_rst_n
rmc_top_BLACKBOXES := rmc_bank
TOP_SETUP := $(FLOW_COMMON) flow/rmc_top/setup.tcl $(rmc_top_SDC)

# The bank's views come from its final stage, or before it is routed, its
# abstract with the power grid. The top keeps a copy of the abstract that it
# was placed with, for its later stages and checks.
BANK_VIEWS := $(BANK)/views
BANK_ABSTRACT ?= $(firstword $(wildcard $(BANK_VIEWS)/rmc_bank.lef) $(BANK)/rmc_bank.lef)
BANK_LIBS := $(wildcard $(BANK_VIEWS)/rmc_bank_slow.lib $(BANK_VIEWS)/rmc_bank_fast.lib)
export BANK_LEF := $(TOP)/rmc_bank.lef
export BANK_VIEWS
$(BANK)/rmc_bank.lef: $(BANK)/grid.odb ;

$(BANK_LEF): $(BANK_ABSTRACT) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(TOP)/synth.sum: FORCE
	$(call content_sum,$(rmc_top_RTL) $(rmc_top_SDC) $(SYNTH_SCRIPTS) tools/synth_top.tcl tools/rmc_top.mk,$(rmc_top_FLAVOURS) $(rmc_top_PARAMETERS) $(rmc_top_BLACKBOXES))

$(TOP)/floorplan.sum: $(TOP)/synth.v $(BANK_LEF) FORCE
	$(call content_sum,$< $(BANK_LEF) $(TOP_SETUP) flow/rmc_top/floorplan.tcl)

$(TOP)/macro.odb: $(TOP)/floorplan.sum
	$(call pnr_stage,rmc_top,flow/rmc_top/floorplan.tcl)

$(TOP)/scan.sum: $(TOP)/macro.odb FORCE
	$(call content_sum,$< $(TOP_SETUP) flow/rmc_top/scan.tcl)

$(TOP)/scan.odb: $(TOP)/scan.sum
	$(call pnr_stage,rmc_top,flow/rmc_top/scan.tcl)

$(TOP)/grid.sum: $(TOP)/scan.odb FORCE
	$(call content_sum,$< $(TOP_SETUP) flow/rmc_top/grid.tcl)

$(TOP)/grid.odb: $(TOP)/grid.sum
	$(call pnr_stage,rmc_top,flow/rmc_top/grid.tcl)

$(TOP)/place.sum: $(TOP)/grid.odb FORCE
	$(call content_sum,$< $(TOP_SETUP) flow/rmc_top/chains.tcl flow/rmc_top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.sum
	$(call pnr_stage,rmc_top,flow/rmc_top/place.tcl)

# from the clock tree on
rmc_top_SETUP := $(TOP_SETUP) flow/rmc_top/clock.tcl $(BANK_LIBS)
$(eval $(call pnr_rules,rmc_top,cts,place.odb))
$(eval $(call pnr_rules,rmc_top,groute,cts.odb))
$(eval $(call pnr_rules,rmc_top,route,groute.odb))
$(eval $(call pnr_rules,rmc_top,fill,route.odb))

# The filled and the final layout are extracted by OpenROAD, as sign-off
# extracts them (flow/rmc_top/extract.tcl).
top_extract = FLOW_FLAVOURS="$(rmc_top_FLAVOURS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$@ \
  openroad -no_init -exit flow/rmc_top/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
  || { tail -20 $(@:.spef=_extract.log); exit 1; }

$(TOP)/fill.spef: $(TOP)/fill.odb flow/rmc_top/extract.tcl flow/rmc_top/layout.tcl flow/common/kit.tcl
	$(call top_extract,$(TOP)/fill.def)

$(TOP)/final.sum: $(TOP)/fill.odb $(TOP)/fill.spef FORCE
	$(call content_sum,$(TOP)/fill.odb $(TOP)/fill.spef $(rmc_top_SETUP) flow/rmc_top/final.tcl)

$(TOP)/final.odb: $(TOP)/final.sum
	$(call pnr_stage,rmc_top,flow/rmc_top/final.tcl)

$(TOP)/final.spef: $(TOP)/final.odb flow/rmc_top/extract.tcl flow/rmc_top/layout.tcl flow/common/kit.tcl
	$(call top_extract,$(TOP)/final.def)

# detailed routing takes 8 threads
$(TOP)/route.odb: private THREADS := 8

# GDS, with the bank's own layout placed eight times from its one file
# The merge follows the bank's GDS by content, so that a bank streamed again
# while an older merge ran, or copied in with an older date, is still merged.
$(TOP)/cells.sum: $(BANK)/final.gds FORCE
	$(call content_sum,$< $(call kit_query,$$kit_cell_gds) flow/rmc_top/merge_gds.py flow/common/kit.tcl)

$(TOP)/cells.gds: $(TOP)/cells.sum
	$(PYTHON_EXE) flow/rmc_top/merge_gds.py $@ $(call kit_query,$$kit_cell_gds) $(BANK)/final.gds

$(TOP)/final.def: $(TOP)/final.odb ;
$(TOP)/final.v: $(TOP)/final.odb ;
$(TOP)/final.gds: $(TOP)/%.gds: $(TOP)/%.def $(TOP)/cells.gds flow/common/stream.py flow/common/kit.tcl
	$(PYTHON_EXE) flow/common/stream.py --def $< --out $@ \
	  --lef $(call kit_query,"$$kit_tech_lef [lmap flavour {$(rmc_top_FLAVOURS)} {kit_cell_lef $$flavour}]") \
	  --tech $(call kit_query,$$kit_layout_tech) --cells $(TOP)/cells.gds \
	  --empty '$(call kit_query,[join $$kit_empty_cells |])' > $(TOP)/$*_stream.log 2>&1 \
	  || { tail -20 $(TOP)/$*_stream.log; exit 1; }
	tail -1 $(TOP)/$*_stream.log

# picture of the placed top, taken fine and scaled down
runs/rmc_top_place.png: $(TOP)/place.odb flow/rmc_top/picture.tcl flow/rmc_top/layout.tcl
	FLOW_FLAVOURS="$(rmc_top_FLAVOURS)" PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(TOP)/place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rmc_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -20 $(TOP)/picture.log; exit 1; }
	convert $(TOP)/place_full.png -resize 360x $@

# picture of the routed top with its clock nets
# with the spare clusters ringed
runs/rmc_top_route.png: $(TOP)/$(rmc_top_FINAL).odb flow/rmc_top/picture.tcl flow/rmc_top/layout.tcl flow/common/mark_spares.py
	FLOW_FLAVOURS="$(rmc_top_FLAVOURS)" PICTURE_DEF=$(TOP)/$(rmc_top_FINAL).def PICTURE_PNG=$(TOP)/route_full.png \
	  PICTURE_SHOW=Nets/Clock QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rmc_top/picture.tcl \
	  > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }
	python3 flow/common/mark_spares.py --def $(TOP)/$(rmc_top_FINAL).def --picture $(TOP)/route_full.png --out $@

# floorplan and scan targets of both levels
KIT_LEF := $(PLATFORM_DIR)/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py
CHECK_BANK := $(CHECK_FLOORPLAN) --level bank --settings flow/rmc_bank/setup.tcl \
  --lef $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_32x46.lef
CHECK_TOP := $(CHECK_FLOORPLAN) --level top --settings flow/rmc_top/setup.tcl --lef $(CELL_LEFS) $(BANK_LEF)

.PHONY: check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-case
check-floorplan: check-floorplan-bank check-floorplan-top check-floorplan-case

check-floorplan-bank: $(BANK)/place.odb
	$(CHECK_BANK) --def $(BANK)/place.def

check-floorplan-top: $(TOP)/place.odb
	$(CHECK_TOP) --def $(TOP)/place.def

# the check must catch a bank left unmirrored, and that rule alone
check-floorplan-case: $(TOP)/place.odb tests/cases/floorplan_unmirrored_bank.sed
	mkdir -p build/checks
	sed -f tests/cases/floorplan_unmirrored_bank.sed $(TOP)/place.def > build/checks/unmirrored_bank.def
	! $(CHECK_TOP) --def build/checks/unmirrored_bank.def > build/checks/unmirrored_bank.txt
	grep -q "^FAIL bank orientation: .*g_bank\[5\] N, not FN" build/checks/unmirrored_bank.txt
	test `grep -c "^FAIL" build/checks/unmirrored_bank.txt` -eq 1

.PHONY: top-synth top-floorplan top-scan top-grid top-place top-cts top-groute top-route top-final top-gds top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/macro.odb
top-scan: $(TOP)/scan.odb
top-grid: $(TOP)/grid.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb $(TOP)/final.spef
top-gds: $(TOP)/final.gds $(TOP)/final.spef $(TOP)/synth.v
top-picture: runs/rmc_top_place.png runs/rmc_top_route.png

# the supply bumps that sign-off feeds, committed beside its configuration
.PHONY: top-bumps
top-bumps: $(TOP)/grid.odb
	cp $(TOP)/bumps.toml signoff/rmc_top.bumps.toml
