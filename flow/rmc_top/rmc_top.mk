# rmc_top
TOP := build/flow/rmc_top
rmc_top_RTL = rtl/rmc_pkg.sv $(filter-out rtl/rmc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
rmc_top_SDC := constraints/rmc_top.sdc
rmc_top_FLAVOURS := LVT RVT SLVT
rmc_top_RESETS := rst_n reg_rst_n
rmc_top_BLACKBOXES := rmc_bank
TOP_SETUP := $(FLOW_COMMON) flow/rmc_top/setup.tcl $(rmc_top_SDC)

# the bank's abstract comes with its power grid
export BANK_LEF ?= $(BANK)/rmc_bank.lef
$(BANK)/rmc_bank.lef: $(BANK)/grid.odb ;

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

# picture of the placed top
runs/rmc_top_place.png: $(TOP)/place.odb flow/rmc_top/picture.tcl
	FLOW_FLAVOURS="$(rmc_top_FLAVOURS)" PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rmc_top/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

.PHONY: top-synth top-floorplan top-scan top-grid top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/macro.odb
top-scan: $(TOP)/scan.odb
top-grid: $(TOP)/grid.odb
top-place: $(TOP)/place.odb
top-picture: runs/rmc_top_place.png
