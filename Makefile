# Cordelia-RMC build

.PHONY: all
all: help

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include signoff/signoff.mk
-include flow/flow.mk
-include flow/handoff/handoff.mk
-include scripts/checks.mk

.PHONY: help
help:
	@echo "make test           the CI checks (see README.md)"
	@echo "make model          the protocol models (outside CI)"
	@echo "make signoff        both levels to GDS, their whole sign-off runs, then the checks"
	@echo "make signoff-bank   the bank to GDS and its whole sign-off run"
	@echo "make signoff-top    the top to GDS with the bank's views, and its whole sign-off run"
	@echo "make checks         the project's own checks on the sign-off runs"
	@echo "make handoff        the hand-off views of both levels in build/handoff"
	@echo "make budgets        the bank's budget set in build/handoff/budgets"

# checks that run on every landing
SIGNOFF := signoff
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_CORES := 7

CI_STEPS := ci-top-function ci-bank-function ci-bank-flow ci-bank-early top-synth top-eco-synth ci-top-early \
  check-floorplan xcheck xcheck-bad port-reset-bad port-hold-bad order-bad

.PHONY: test ci-top-function ci-bank-function ci-bank-early ci-top-early
test:
	scripts/test.sh $(CI_STEPS)

ci-top-function:
	$(SIGNOFF) run signoff/rmc_top.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out build/ci/top_function

ci-bank-function:
	$(SIGNOFF) run signoff/rmc_bank.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out build/ci/bank_function

ci-bank-early: build/flow/rmc_bank/place.odb
	$(SIGNOFF) run signoff/rmc_bank.toml --early build/flow/rmc_bank/place.def --out build/ci/bank_early

ci-top-early: build/flow/rmc_top_eco/synth.v
	$(SIGNOFF) run signoff/rmc_top.toml --early build/flow/rmc_top_eco/synth.v --out build/ci/top_early
