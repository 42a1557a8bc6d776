SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

THREADS ?= 4
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# one place-and-route session a stage, on OpenROAD's command line
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# the tool's own settings, which the flow's stages read by name
export FLOW_TOOL_HOOKS := tools/pnr_hooks.tcl

include tools/synth.mk
include tools/eqcheck.mk

# rules of the other tools' owners
-include $(filter-out tools/tools.mk tools/synth.mk tools/eqcheck.mk,$(wildcard tools/*.mk))
