# ============================================================================
# model.mk
# Murphi model checks of the HyperRAM and statistics rules
# ============================================================================

MURPHI_DIR    := formal/murphi
MURPHI_BUILD  := build/murphi
MURPHI_LIMIT  := 300
MURPHI_CC     := cc -O2 -mcx16
MURPHI_RUMUR  := rumur --quiet --threads 1
MURPHI_NAMES  := hyperram_msgs bin_pipeline
MURPHI_FAULTS := $(basename $(notdir $(wildcard $(MURPHI_DIR)/planted/*.sed)))

.PHONY: model model-check model-planted

model: model-check model-planted

# The checker is a Debian package; it is installed here when missing.
$(MURPHI_BUILD):
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	mkdir -p $@

# ----------------------------------------------------------------------------
# Checks to completion
# ----------------------------------------------------------------------------

model-check: $(addprefix model-check-,$(MURPHI_NAMES)) model-check-bin_pipeline_set_stage

# The verifier exits non-zero on any error and timeout returns 124, so only a
# finished run with a clean summary passes. One thread keeps the search
# breadth-first, so every counterexample is a shortest one.
model-check-%: $(MURPHI_DIR)/%.m | $(MURPHI_BUILD)
	$(MURPHI_RUMUR) --output $(MURPHI_BUILD)/$*.c $<
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MURPHI_BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	@echo "$*: PASS,$$(grep 'states,' $(MURPHI_BUILD)/$*.log)"

# The bin pipeline again with the codeword bin RAM's registered request set.
# The sed must change the model, or the check fails.
model-check-bin_pipeline_set_stage: $(MURPHI_DIR)/bin_pipeline.m | $(MURPHI_BUILD)
	sed 's/^  SET_STAGE       : 0;$$/  SET_STAGE       : 1;/' $< > $(MURPHI_BUILD)/bin_pipeline_set_stage.m
	! cmp -s $< $(MURPHI_BUILD)/bin_pipeline_set_stage.m
	$(MURPHI_RUMUR) --output $(MURPHI_BUILD)/bin_pipeline_set_stage.c $(MURPHI_BUILD)/bin_pipeline_set_stage.m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/bin_pipeline_set_stage $(MURPHI_BUILD)/bin_pipeline_set_stage.c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/bin_pipeline_set_stage > $(MURPHI_BUILD)/bin_pipeline_set_stage.log 2>&1 \
	  || { tail -n 60 $(MURPHI_BUILD)/bin_pipeline_set_stage.log; echo "bin_pipeline_set_stage: FAIL"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/bin_pipeline_set_stage.log
	@echo "bin_pipeline_set_stage: PASS,$$(grep 'states,' $(MURPHI_BUILD)/bin_pipeline_set_stage.log)"

# ----------------------------------------------------------------------------
# Planted faults, each of which must be caught with its own message
# ----------------------------------------------------------------------------

# Every command of a fault script must change the model on its own, so a
# fault whose pattern has drifted away from the model fails here.

model-planted: $(addprefix model-planted-,$(MURPHI_FAULTS))

model-planted-%: $(MURPHI_DIR)/planted/%.sed | $(MURPHI_BUILD)
	@model=$$(sed -n 's/^# model: //p' $<); \
	expect=$$(sed -n 's/^# expect: //p' $<); \
	test -n "$$model" -a -n "$$expect" || { echo "$*: fault header incomplete"; exit 1; }; \
	sed -f $< $(MURPHI_DIR)/$$model.m > $(MURPHI_BUILD)/$*.m; \
	grep -v -e '^#' -e '^$$' $< | while IFS= read -r edit; do \
	  if sed -e "$$edit" $(MURPHI_DIR)/$$model.m | cmp -s - $(MURPHI_DIR)/$$model.m; then \
	    echo "$*: edit does not apply: $$edit"; exit 1; fi; \
	done || exit 1; \
	$(MURPHI_RUMUR) --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m || exit 1; \
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread || exit 1; \
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: NOT CAUGHT (exit $$status)"; exit 1; fi; \
	grep -q "$$expect" $(MURPHI_BUILD)/$*.log || { echo "$*: caught by another check"; grep -m 1 failed $(MURPHI_BUILD)/$*.log; exit 1; }; \
	echo "$*: caught, $$expect, $$(grep -c '^Rule' $(MURPHI_BUILD)/$*.log) steps"
