# Protocol models of the miss path, run with rumur outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS := stlb_messages stlb_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

# The verifier's C must not be built for the host processor only, so no -march.
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log
	touch $@
