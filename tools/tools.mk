# Tool commands and the synthesis step

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
NUM_MSHR ?= 12
SYNTH_DIR ?= build/stlb
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_THRESHOLDS ?= LVT SLVT

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*) tools/synth.tcl tools/tools.mk flow/rc.tcl flow/stack.tcl scripts/vt_share.tcl

# Synthesis at the slow corner
# The stamp holds the sha256 of every input, NUM_MSHR and the tool version, so only a change of content reruns it.
.PHONY: synth
synth:
	@mkdir -p $(SYNTH_DIR)/logs
	@stamp=$$( { echo "$(NUM_MSHR) $(SYNTH_LEAK_PRICE) $(SYNTH_THRESHOLDS)"; $(GATESYN) --version; sha256sum $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SYNTH_DIR)/1_synth.v ] && [ -f $(SYNTH_DIR)/1_synth.sdc ] && [ "$$(cat $(SYNTH_DIR)/1_synth.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "synth: up to date"; \
	else \
	  rm -f $(SYNTH_DIR)/1_synth.stamp && \
	  tclsh flow/stack.tcl && \
	  DESIGN_JSON=$(DESIGN_JSON) $(GATESYN) tools/synth.tcl $(NUM_MSHR) $(SYNTH_DIR) $(SYNTH_LEAK_PRICE) $(SYNTH_THRESHOLDS) > $(SYNTH_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/logs/1_synth.log; exit 1; }; \
	  grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/logs/1_synth.log; \
	  tclsh scripts/vt_share.tcl $(SYNTH_DIR)/1_synth.v > $(SYNTH_DIR)/reports/vt_share.txt; share_status=$$?; \
	  cat $(SYNTH_DIR)/reports/vt_share.txt; \
	  [ $$share_status -eq 0 ] && echo $$stamp > $(SYNTH_DIR)/1_synth.stamp; \
	fi
