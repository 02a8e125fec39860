# PROTOCOL MODELS
# Rumur turns each Murphi model into a C checker, which then explores every state.
model_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build
MODEL_DIR ?= $(BUILD)/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_SOURCES = model/smem_messages.m model/smem_pipeline.m
# Each bad case is a patch to one model, with the reason it must fail on its first line.
MODEL_CASE_DIR ?= model/cases
MODEL_CASES = $(notdir $(basename $(wildcard $(MODEL_CASE_DIR)/*.patch)))

RUMUR_FLAGS = --quiet --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS = -O2 -mcx16

.PHONY: model model-bad model-tools

model: $(patsubst model/%.m,$(MODEL_DIR)/%.log,$(MODEL_SOURCES))

model-bad: $(MODEL_CASES:%=$(MODEL_DIR)/bad/%.log)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v patch > /dev/null || { echo "model: patch not found"; exit 1; }

# The log is kept only when the checker ends with no error.
$(MODEL_DIR)/%.log: model/%.m model/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@$(MODEL_DIR)/$* > $@.part 2>&1; status=$$?; \
	summary=$$(grep 'rules fired in' $@.part | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $@.part; then \
	    echo "model $*: PASS, $$summary"; mv $@.part $@; \
	else \
	    sed -n '/error trace for/,$$p' $@.part | grep -v ':Undefined$$' | head -150; \
	    echo "model $*: FAIL (status $$status), $$summary, see $@.part"; exit 1; \
	fi

# A bad case must make its model fail, and for the reason given in the patch.
$(MODEL_DIR)/bad/%.log: $(MODEL_CASE_DIR)/%.patch $(MODEL_SOURCES) model/model.mk | model-tools
	@rm -rf $(MODEL_DIR)/bad/$* && mkdir -p $(MODEL_DIR)/bad/$*
	@cp $(MODEL_SOURCES) $(MODEL_DIR)/bad/$*/
	@patch --quiet -p1 -d $(MODEL_DIR)/bad/$* < $<
	@work=$(MODEL_DIR)/bad/$*; \
	source=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $< | head -1); \
	sed -n '1s/^expect: //p' $< | sed 's/ | /\n/g' > $$work/expect; \
	test -s $$work/expect || { echo "model case $*: no expect line"; exit 1; }; \
	$(RUMUR) $(RUMUR_FLAGS) --output $$work/check.c $$work/$$source || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$work/check $$work/check.c -lpthread || exit 1; \
	$$work/check > $@.part 2>&1; status=$$?; \
	reason=$$(sed -n '/error trace for/{n;n;p;q}' $@.part | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ]; then echo "model case $*: passed, but must fail"; exit 1; fi; \
	if ! printf '%s\n' "$$reason" | grep -q -F -f $$work/expect; then \
	    echo "model case $*: failed for another reason: $$reason (status $$status)"; exit 1; \
	fi; \
	echo "model case $*: fails as it must: $$reason"; mv $@.part $@

.DEFAULT_GOAL := $(model_default_goal)
