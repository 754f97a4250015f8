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
