# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_NAMES := messages bank_pipeline
MODEL_RUMUR_FLAGS := --deadlock-detection stuck --threads 4
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

# Rule numbers of the FAULT constant in each model, each of which must fail.
MODEL_FAULTS_messages := 1 2 3 4 5 6 7 8 9
MODEL_FAULTS_bank_pipeline := 1 2 3 4 5 6

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

model-faults: $(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(MODEL_BUILD)/$(name)_fault$(fault).caught))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

define model_fault_rule
$(MODEL_BUILD)/$(1)_fault$(2).m: model/$(1).m | $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(2);/' $$< > $$@
	grep -q '^  FAULT: $(2);' $$@
endef
$(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(eval $(call model_fault_rule,$(name),$(fault)))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits 1 on an error and 0 only when every rule, invariant and cover holds.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -E 'No error found|states, .* rules fired' $(MODEL_BUILD)/$*.log
	touch $@

# A broken rule passes only with exit status 1 and a trace, so a time-out is not taken as caught.
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q 'error trace for the error' $(MODEL_BUILD)/$*.log
	@echo "$*: $$(sed -n '/error trace for the error/{n;n;p}' $(MODEL_BUILD)/$*.log | tr -d '\t')"
	touch $@
