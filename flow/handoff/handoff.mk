# Hand-off views of both levels, from the final databases and the closing
# whole sign-off runs. No rule here starts a flow stage or a sign-off run:
# each view is written again when its inputs change, and a missing input
# fails its rule.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .def .odb $(HANDOFF_CORNERS:%=_%.lib) \
  _SS.spef _FF.spef $(HANDOFF_MODES:%=_%.sdc))

# a copy, made again only when it differs from its source
handoff_copy = mkdir -p $(@D) && { cmp -s $(1) $@ || { echo "cp $(1) $@"; cp $(1) $@; }; }

# one session of a view script, logged in the work folder:
# $(call handoff_session,level,script,log,environment)
handoff_session = mkdir -p $(@D) $(HANDOFF_WORK) && \
  $(4) FLOW_DESIGN=$(1) FLOW_OUT=build/flow/$(1) FLOW_SDC=$($(1)_SDC) FLOW_EXTRA_SDC="$($(1)_EXTRA_SDC)" \
  FLOW_FLAVOURS="$($(1)_FLAVOURS)" FLOW_FINAL=$($(1)_FINAL) \
  $(PNR_RUN) $(2) > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(3).log; exit 1; }

# Parasitics come from the closing whole sign-off run, which must have judged
# this final layout: its report holds no check left out and the hash of the
# same DEF.
handoff_spef = run=build/signoff/$(1); def=build/flow/$(1)/$($(1)_FINAL).def; \
  grep -q '"not_run": \[\]' $$run/report.json && \
  grep -q "\"$$def\": \"`sha256sum $$def | cut -c1-64`\"" $$run/report.json \
  || { echo "handoff: $$run is no whole sign-off run of $$def"; exit 1; }; \
  $(call handoff_copy,$$run/parasitics/$(2).spef)

# views of either level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: FORCE
	@$$(call handoff_copy,build/flow/$(1)/$$($(1)_FINAL).gds)

$(HANDOFF)/$(1)/$(1).v: FORCE
	@$$(call handoff_copy,build/flow/$(1)/$$($(1)_FINAL).v)

$(HANDOFF)/$(1)/$(1).def: FORCE
	@$$(call handoff_copy,build/flow/$(1)/$$($(1)_FINAL).def)

$(HANDOFF)/$(1)/$(1).odb: FORCE
	@$$(call handoff_copy,build/flow/$(1)/$$($(1)_FINAL).odb)

$(HANDOFF)/$(1)/$(1)_%.spef: FORCE
	@$$(call handoff_spef,$(1),$$*)

# each mode's constraints as the timer resolves them
$(HANDOFF_WORK)/$(1)_constraints.sum: FORCE
	$$(call content_sum,build/flow/$(1)/$$($(1)_FINAL).odb build/flow/$(1)/$$($(1)_FINAL).spef $($(1)_SDC) $($(1)_EXTRA_SDC) \
	  $(FLOW_COMMON) flow/$(1)/setup.tcl flow/handoff/constraints.tcl $(2))

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)_constraints.sum
	$$(call handoff_session,$(1),flow/handoff/constraints.tcl,$(1)_$$*,SIGNOFF_MODE=$$* VIEW_SDC=$$@)
endef

BANK_VIEW_LIBS := $(HANDOFF_CORNERS:%=$(BANK)/views/rmc_bank_%.lib)
$(eval $(call handoff_level,rmc_bank))
$(eval $(call handoff_level,rmc_top,$(BANK)/views/rmc_bank_slow.lib))

# The bank's abstract and timing views are those that the top was built and
# signed off with.
$(HANDOFF)/rmc_bank/rmc_bank.lef: FORCE
	@$(call handoff_copy,$(BANK)/views/rmc_bank.lef)

$(HANDOFF)/rmc_bank/rmc_bank_%.lib: FORCE
	@$(call handoff_copy,$(BANK)/views/rmc_bank_$*.lib)

# the top's abstract, with its supply pins at the bumps
$(HANDOFF_WORK)/rmc_top_abstract.sum: FORCE
	$(call content_sum,$(TOP)/$(rmc_top_FINAL).odb $(TOP)/bumps.csv $(FLOW_COMMON) flow/rmc_top/setup.tcl flow/rmc_top/abstract.tcl)

$(HANDOFF)/rmc_top/rmc_top.lef: $(HANDOFF_WORK)/rmc_top_abstract.sum
	$(call handoff_session,rmc_top,flow/rmc_top/abstract.tcl,rmc_top_abstract,VIEW_LEF=$@)

# the top's timing views, one corner a session, each with the insertion at
# its port registers
$(HANDOFF_WORK)/rmc_top_views.sum: FORCE
	$(call content_sum,$(TOP)/$(rmc_top_FINAL).odb $(TOP)/$(rmc_top_FINAL).spef $(BANK_VIEW_LIBS) $(TOP_SETUP) \
	  flow/rmc_top/clock.tcl flow/rmc_top/views.tcl)

$(HANDOFF)/rmc_top/rmc_top_%.lib: $(HANDOFF_WORK)/rmc_top_views.sum
	$(call handoff_session,rmc_top,flow/rmc_top/views.tcl,rmc_top_$*,FLOW_VIEW_CORNER=$* VIEW_OUT=$(@D) VIEW_WORK=$(HANDOFF_WORK))

$(HANDOFF)/rmc_top/rmc_top_%_insertion.tsv: $(HANDOFF)/rmc_top/rmc_top_%.lib ;

.PHONY: handoff handoff-bank handoff-top
handoff-bank: $(call handoff_views,rmc_bank)
handoff-top: $(call handoff_views,rmc_top) $(HANDOFF_CORNERS:%=$(HANDOFF)/rmc_top/rmc_top_%_insertion.tsv)

handoff: handoff-bank handoff-top
	+@$(MAKE) --no-print-directory check-port-budgets

# the bank's budget set
BUDGETS := $(HANDOFF)/budgets

$(BUDGETS)/rmc_bank_%.sdc: $(HANDOFF)/rmc_bank/rmc_bank_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(BUDGETS)/budgets.toml: FORCE
	mkdir -p $(@D)
	python3 flow/handoff/budgets.py --bank-setup flow/rmc_bank/setup.tcl --top-setup flow/rmc_top/setup.tcl \
	  --document doc/budgets.rst --ports signoff/rmc_bank.toml --limits signoff/rmc_bank.limits.toml \
	  --sdc $(HANDOFF_MODES:%=rmc_bank_%.sdc) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: budgets
budgets: $(BUDGETS)/budgets.toml $(HANDOFF_MODES:%=$(BUDGETS)/rmc_bank_%.sdc)
