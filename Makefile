# Cordelia-RMC build

.PHONY: all
all: help

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include signoff/signoff.mk
-include scripts/checks.mk

.PHONY: help
help:
	@echo "make test      the CI checks (see README.md)"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   every level to GDS, then sign-off"

# checks that run on every landing
SIGNOFF := signoff
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_CORES := 7

CI_STEPS := ci-top-function ci-bank-function ci-bank-flow ci-bank-early top-synth ci-top-early \
  check-floorplan xcheck xcheck-bad

.PHONY: test ci-top-function ci-bank-function ci-bank-early ci-top-early
test:
	scripts/test.sh $(CI_STEPS)

ci-top-function:
	$(SIGNOFF) run signoff/rmc_top.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out build/ci/top_function

ci-bank-function:
	$(SIGNOFF) run signoff/rmc_bank.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out build/ci/bank_function

ci-bank-early: build/flow/rmc_bank/place.odb
	$(SIGNOFF) run signoff/rmc_bank.toml --early build/flow/rmc_bank/place.def --out build/ci/bank_early

ci-top-early: build/flow/rmc_top/synth.v
	$(SIGNOFF) run signoff/rmc_top.toml --early build/flow/rmc_top/synth.v --out build/ci/top_early
