# A recipe that fails must not leave a target that looks built: a stage that
# writes its database and then stops in a later step is made again.
.DELETE_ON_ERROR:

# whole sign-off of both levels, then the project's own checks
SIGNOFF_OUT := build/signoff
SIGNOFF_CHECKS := check-flat-timing check-flat-timing-flow check-layout-targets check-scan-shift check-ir-split check-spares

# Thread counts are pinned under these targets so that a run repeats exactly:
# four for each place-and-route stage (eight in detailed routing, as the
# flow sets), six for the bank's run, which goes beside the top's flow, and
# eight for the top's run, which goes alone. This file is read ahead of the
# flow's rules, or a THREADS given on the command line would override the
# eight of detailed routing.
SIGNOFF_JOBS_rmc_bank := 6
SIGNOFF_JOBS_rmc_top := 8
ifneq ($(filter signoff signoff-%,$(MAKECMDGOALS))$(SIGNOFF_PINNED),)
override THREADS := 4
endif
SIGNOFF_MAKE = $(MAKE) --no-print-directory SIGNOFF_PINNED=1

# SIGNOFF_RECORD=--record renews runs/signoff.csv from the runs, which then
# has to be committed.
SIGNOFF_RECORD ?=

# A level's whole run. Its log stands beside the run's folder, which the run
# empties first, and the log's last line is the verdict.
signoff_level = mkdir -p $(SIGNOFF_OUT) && echo "sign-off of $(1): $(SIGNOFF_OUT)/$(1).log" && \
  $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
  tail -1 $(SIGNOFF_OUT)/$(1).log; tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q "^SIGNOFF PASS"

.PHONY: signoff signoff-bank signoff-top signoff-checks

# Each run is made every time, since it judges more than the layout.
signoff-bank: bank-gds
	@$(call signoff_level,rmc_bank)

# The top's flow runs in a make of its own, which finds the bank's views once
# they are built.
signoff-top: bank-gds bank-views
	+$(SIGNOFF_MAKE) top-gds
	@$(call signoff_level,rmc_top)

# a level's run alone, on the layout as it stands
signoff-run-%:
	@$(call signoff_level,$*)

# Every check, each with its log and its verdict as the log's last line. The
# loop is no recursive make line, so a dry run prints it and writes no log.
signoff-checks:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(SIGNOFF_MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$check $$verdict" | tee -a $(SIGNOFF_OUT)/$$check.log; \
	done; \
	exit $$status

# The bank's run goes beside the top's flow, which alone looks at the bank's
# stages then. The top's run waits for the bank's, because its levels check
# reads the bank's report, and runs only on a top that was built. A step that
# fails stops none of the others, and the verdicts are printed at the end.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/rmc_bank.log $(SIGNOFF_OUT)/rmc_top.log $(SIGNOFF_CHECKS:%=$(SIGNOFF_OUT)/%.log)
	+@if $(SIGNOFF_MAKE) bank-gds bank-views; then \
	  $(SIGNOFF_MAKE) signoff-run-rmc_bank & \
	  if $(SIGNOFF_MAKE) top-gds; then top=built; fi; \
	  wait; \
	  if [ "$$top" = built ]; then $(SIGNOFF_MAKE) signoff-run-rmc_top; fi; \
	fi; true
	+@$(SIGNOFF_MAKE) signoff-checks || true
	@echo "verdicts:"; status=0; \
	for level in rmc_bank rmc_top; do \
	  if [ -f $(SIGNOFF_OUT)/$$level.log ]; then verdict=`tail -1 $(SIGNOFF_OUT)/$$level.log`; \
	  else verdict="no run, a layout that it needs was not built"; fi; \
	  echo "  $$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  verdict=`tail -1 $(SIGNOFF_OUT)/$$check.log 2>/dev/null`; \
	  echo "  $${verdict:-$$check FAIL, not run}"; \
	  case "$$verdict" in *" PASS") ;; *) status=1;; esac; \
	done; \
	exit $$status
