# ============================================================================
# Makefile  Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD      ?= $(abspath $(MODEL_DIR)/../build/model)
RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 4
TIME_LIMIT ?= 300

MODELS := tdf_messages tdf_slice_pipeline

FAULTS_tdf_messages       := 1 2 3 4 5 6
FAULTS_tdf_slice_pipeline := 1 2 3 4

RUMUR_FLAGS = --threads $(THREADS) --set-capacity 1000000000 --pack-state off \
              --colour off

# The pipeline model idles through empty cycles, so only a state in which
# every cycle leaves everything unchanged is a deadlock there.
deadlock = $(if $(findstring tdf_slice_pipeline,$(notdir $(1))),stuttering,stuck)

.PHONY: model faults clean tools
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

faults: $(foreach m,$(MODELS),$(FAULTS_$(m):%=$(BUILD)/$(m)_fault%.fail))

tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD)
	cp $< $@

define fault_source
$(BUILD)/$(1)_fault$(2).m: $(MODEL_DIR)/$(1).m
	@mkdir -p $(BUILD)
	sed 's/^\(  FAULT: *\)0;/\1$(2);/' $$< > $$@
	grep -q '^  FAULT: *$(2);' $$@
endef

$(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(eval $(call fault_source,$(m),$(f)))))

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) --quiet $(RUMUR_FLAGS) --deadlock-detection $(call deadlock,$@) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when it ends inside the time limit with no error.
$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || true
	@grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1
	@grep -q "No error found" $(BUILD)/$*.log || { echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; }
	@echo "$*: PASS"
	@touch $@

# A fault run passes only when the checker reports the error it plants.
$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || true
	@grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -1
	@grep -q "error(s) found" $(BUILD)/$*.log || { echo "$*: no error reported"; exit 1; }
	@echo "$*: error found as planted"
	@touch $@

clean:
	rm -rf $(BUILD)
