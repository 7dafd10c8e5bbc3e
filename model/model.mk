model_outer_goal := $(.DEFAULT_GOAL)

MODEL_DIR = build/model
MODEL_RUNS = barrier bank barrier-link bank-load bank-release
MODEL_THREADS = 2
MODEL_TIMEOUT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-barrier model-bank model-mutants

model: model-barrier model-bank model-mutants

$(MODEL_DIR):
	mkdir -p $@

# the checker comes from the Debian package of the same name
$(MODEL_DIR)/rumur.ok: | $(MODEL_DIR)
	command -v $(RUMUR) || (apt-get update && apt-get install -y rumur)
	$(RUMUR) --version > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/rumur.ok
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(addprefix $(MODEL_DIR)/,$(MODEL_RUNS)): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/barrier.m $(MODEL_DIR)/bank.m: $(MODEL_DIR)/%.m: model/%.m | $(MODEL_DIR)
	cp $< $@

# a pass must say so, finish in time and reach every cover
define model_pass
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	! grep -q 'not hit' $(MODEL_DIR)/$(1).log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | tail -1
endef

model-barrier: $(MODEL_DIR)/barrier
	$(call model_pass,barrier)

model-bank: $(MODEL_DIR)/bank
	$(call model_pass,bank)

# each variant breaks one rule of the design and must fail with its own message
$(MODEL_DIR)/barrier-link.m: model/barrier.m | $(MODEL_DIR)
	sed 's/LINK_LOW_LONG_ENOUGH: true;/LINK_LOW_LONG_ENOUGH: false;/' $< > $@

$(MODEL_DIR)/bank-load.m: model/bank.m | $(MODEL_DIR)
	sed 's/MERGE_INTO_LOADS: true;/MERGE_INTO_LOADS: false;/' $< > $@

$(MODEL_DIR)/bank-release.m: model/bank.m | $(MODEL_DIR)
	sed 's/RELEASE_BEFORE_CLOSE: true;/RELEASE_BEFORE_CLOSE: false;/' $< > $@

define model_fail
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q '$(2)' $(MODEL_DIR)/$(1).log
	@echo "$(1): failed as expected ($(2))"
endef

model-mutants: $(MODEL_DIR)/barrier-link $(MODEL_DIR)/bank-load $(MODEL_DIR)/bank-release
	$(call model_fail,barrier-link,return outside a step)
	$(call model_fail,bank-load,a window word is never in the summary)
	$(call model_fail,bank-release,liveness property "the step ends" violated)

# the including makefile keeps its own default target
.DEFAULT_GOAL := $(model_outer_goal)
