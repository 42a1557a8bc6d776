MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := gcc -std=c11 -O2 -mcx16

# planted faults per model, each must give a counterexample
MODEL_BUGS_messages := 1 2 3
MODEL_BUGS_pipeline := 1 2 3

.PHONY: model model-bugs

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

model-bugs: $(foreach name,$(MODEL_NAMES),$(foreach bug,$(MODEL_BUGS_$(name)),$(MODEL_BUILD)/$(name)_bug$(bug).caught))

$(MODEL_BUILD)/%.m: model/rmc_%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# a planted fault is the same source with its switch set
define model_bug_rule
$(MODEL_BUILD)/$(1)_bug$(2).m: model/rmc_$(1).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BUG: 0;/  BUG: $(2);/' $$< > $$@
	grep -q '^  BUG: $(2);' $$@
endef
$(foreach name,$(MODEL_NAMES),$(foreach bug,$(MODEL_BUGS_$(name)),$(eval $(call model_bug_rule,$(name),$(bug)))))

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log)"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	touch $@

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	if grep -q 'error trace for the error' $(MODEL_BUILD)/$*.log; then \
	  echo "$* caught: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$* NOT CAUGHT, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	touch $@
