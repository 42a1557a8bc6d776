# Cordelia-RMC build

.PHONY: all
all: help

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include signoff/signoff.mk

.PHONY: help
help:
	@echo "make test      the CI checks (see README.md)"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   every level to GDS, then sign-off"
