# Simulator runs: the four-state X check, and the bench in four states

POPPY ?= poppy
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_TEST ?= random
SIM_PERIOD_NS ?= $(shell echo 'source constraints/core_clock.tcl; puts [expr {$$core_clk_functional_period / 1000.0}]' | tclsh)
SIM_THREAD_FLAGS ?= --threads 1 --build-threads 4
DESIGN_JSON ?= design.json
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
SIM_CELLS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify

# The block starts from X, and no control output may stay unknown once reset has acted.
.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tb/stlb_xcheck_tb.sv > $(SIM_DIR)/xcheck.f
	$(POPPY) sim -f $(SIM_DIR)/xcheck.f $(SIM_CELLS) --timescale 1ns/1ps --top stlb_xcheck_tb --seed $(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	tail -5 $(SIM_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log

# One run of the bench: make sim SIM_TEST=flush SIM_SEED=2
.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/bench.f
	$(POPPY) sim -f $(SIM_DIR)/bench.f $(SIM_CELLS) --timescale 1ns/1ps --top stlb_tb --seed $(SIM_SEED) \
	  +test=$(SIM_TEST) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(SIM_TEST).log 2>&1; status=$$?; \
	tail -3 $(SIM_DIR)/$(SIM_TEST).log; \
	[ $$status -eq 0 ] && tail -2 $(SIM_DIR)/$(SIM_TEST).log | grep -q '^BENCH PASS'

# Unit bench of the event counters: each counter wraps at 2^32. The variants are bad inputs,
# counters that saturate or stop, and the bench must fail on each of them.
WRAP_DIR ?= build/wrap
WRAP_SOURCES := rtl/stlb_pkg.sv rtl/stlb_clock_gate.sv
WRAP_VARIANTS := saturate stop

.PHONY: wrap-bench wrap-bench-variants
wrap-bench:
	@mkdir -p $(WRAP_DIR)
	@printf '%s\n' $(WRAP_SOURCES) rtl/stlb_events.sv tb/stlb_events_wrap_tb.sv > $(WRAP_DIR)/wrap.f
	$(POPPY) sim -f $(WRAP_DIR)/wrap.f $(SIM_CELLS) --timescale 1ns/1ps --top stlb_events_wrap_tb --seed $(SIM_SEED) \
	  +seed=$(SIM_SEED) > $(WRAP_DIR)/wrap.log 2>&1; status=$$?; \
	tail -2 $(WRAP_DIR)/wrap.log; \
	[ $$status -eq 0 ] && tail -1 $(WRAP_DIR)/wrap.log | grep -q '^WRAP PASS'

wrap-bench-variants:
	@mkdir -p $(WRAP_DIR)
	@for variant in $(WRAP_VARIANTS); do \
	  python3 scripts/events_variant.py $$variant rtl/stlb_events.sv $(WRAP_DIR)/$$variant/stlb_events.sv || exit 1; \
	  printf '%s\n' $(WRAP_SOURCES) $(WRAP_DIR)/$$variant/stlb_events.sv tb/stlb_events_wrap_tb.sv > $(WRAP_DIR)/$$variant.f; \
	  $(POPPY) sim -f $(WRAP_DIR)/$$variant.f $(SIM_CELLS) --timescale 1ns/1ps --top stlb_events_wrap_tb --seed $(SIM_SEED) \
	    +seed=$(SIM_SEED) > $(WRAP_DIR)/$$variant.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^WRAP FAIL' $(WRAP_DIR)/$$variant.log && grep -q 'reads' $(WRAP_DIR)/$$variant.log; then \
	    echo "wrap bench on $$variant counters: fails as it must ($$(grep -c '^ERROR: .* reads' $(WRAP_DIR)/$$variant.log) mismatches)"; \
	  else \
	    echo "wrap bench on $$variant counters: did not fail with mismatches (exit $$status), log in $(WRAP_DIR)/$$variant.log"; exit 1; \
	  fi; \
	done
