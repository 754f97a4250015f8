# Accesses of each SRAM macro in the power workload, from the simulator with a bound counter

ACCESS_DIR ?= build/access
ACCESS_TEST ?= workload
ACCESS_MONITOR := scripts/macro_accesses.sv
ACCESS_LOG = $(ACCESS_DIR)/$(ACCESS_TEST).log

# The run takes the power check's plusargs, which give the bench its default seed of 1. The monitor
# prints after the bench's closing line, so the pass line is sought among the bench's own lines.
.PHONY: macro-accesses
macro-accesses:
	@mkdir -p $(ACCESS_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(ACCESS_MONITOR) > $(ACCESS_DIR)/bench.f
	$(POPPY) sim -f $(ACCESS_DIR)/bench.f $(SIM_CELLS) --timescale 1ns/1ps --top stlb_tb --seed $(SIM_SEED) \
	  $(SIM_THREAD_FLAGS) +test=$(ACCESS_TEST) +period_ns=$(SIM_PERIOD_NS) > $(ACCESS_LOG) 2>&1; status=$$?; \
	grep '^MACRO ' $(ACCESS_LOG) | cut -c7- > $(ACCESS_DIR)/macro_accesses.txt; \
	cat $(ACCESS_DIR)/macro_accesses.txt; \
	grep -v '^MACRO ' $(ACCESS_LOG) | tail -3; \
	[ $$status -eq 0 ] || { echo "macro-accesses: the simulator exited with $$status"; exit 1; }; \
	grep -v '^MACRO ' $(ACCESS_LOG) | tail -2 | grep -q '^BENCH PASS' || { echo "macro-accesses: no BENCH PASS"; exit 1; }; \
	awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ && $$4 ~ /^stlb_tb\./ { macros++ } \
	  $$1 ~ /^[0-9]+$$/ && $$4 == "total" { total++ } /^cycles [0-9]+,/ { cycles++ } \
	  END { if (macros != 20 || total != 1 || cycles != 1) { \
	    printf "macro-accesses: %d of 20 macro lines, %d total, %d cycle lines\n", macros, total, cycles; exit 1 } }' \
	  $(ACCESS_DIR)/macro_accesses.txt
