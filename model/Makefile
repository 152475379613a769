MODEL_BUILD ?= $(abspath $(CURDIR)/../build/model)
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

MODELS := dirty_message dirty_pipeline

# A message-model state with no enabled rule is a deadlock. The pipeline model
# always has its edge rule, so it checks progress with a liveness property instead.
DEADLOCK_dirty_message := stuck
DEADLOCK_dirty_pipeline := off

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: %.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a timeout, a failed property or an unreached cover fails the target
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@echo "$*: $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | tr -s '\t' ' ')"
	touch $@

clean:
	rm -rf $(MODEL_BUILD)
