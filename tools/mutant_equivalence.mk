# eqcheck on the RTL against each mutant that sign-off's mutant check leaves alive (R46)

MUTANT_EQ_DIR ?= build/formal/equivalence
MUTANT_EQ_NAMES ?= M13 M18 LOST
MUTANT_EQ_WALL_S ?= 240
MUTANT_EQ_THREADS ?= 4

# The golden is gatesyn's reference of the RTL. The candidate has to be built of library cells, so each
# mutant RTL is synthesized by flags, untimed, with its stages as hints. eqcheck ticks both clocks together
# and holds the resets only for the first ticks, after which a reset is a free input of any length, so
# NOT-EQUIVALENT (exit 1) or INCONCLUSIVE (exit 2) is expected and only logged. A refused job, a tool that
# cannot run or a run with no verdict line fails the target.
.PHONY: mutant-equivalence
mutant-equivalence:
	rm -rf $(MUTANT_EQ_DIR)
	mkdir -p $(MUTANT_EQ_DIR)/reference
	python3 scripts/mutant_rtl.py $(MUTANT_EQ_DIR) $(MUTANT_EQ_NAMES)
	libs=$$(echo 'source build/platform/platform.tcl; puts [join $$::platform(libs_ss)]' | tclsh) && \
	$(GATESYN) ref --top stlb -G NUM_MSHR=$(NUM_MSHR) $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
	  --threads $(MUTANT_EQ_THREADS) --findings $(MUTANT_EQ_DIR)/reference/findings.txt \
	  -o $(MUTANT_EQ_DIR)/reference/stlb.v $(RTL_FILES) > $(MUTANT_EQ_DIR)/reference/ref.log 2>&1 \
	  || { tail -20 $(MUTANT_EQ_DIR)/reference/ref.log; exit 1; }
	@libs=$$(echo 'source build/platform/platform.tcl; puts [join $$::platform(libs_ss)]' | tclsh); \
	lib_list=$$(echo 'source build/platform/platform.tcl; puts [join $$::platform(libs_ss) {, }]' | tclsh); \
	failed=; \
	for name in $(MUTANT_EQ_NAMES); do \
	  job=$$(realpath $(MUTANT_EQ_DIR))/$$name; \
	  mkdir -p $$job/in; \
	  files=$$(for file in $(RTL_FILES); do printf '%s ' $(MUTANT_EQ_DIR)/rtl_$$name/$$(basename $$file); done); \
	  $(GATESYN) --top stlb -G NUM_MSHR=$(NUM_MSHR) $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
	    --threads $(MUTANT_EQ_THREADS) --same-polarity --registers keep --reset core_rst_n --reset presetn \
	    --stages $$job/in/stages -o $$job/in/mutant.v $$files > $$job/synth.log 2>&1 \
	    || { tail -20 $$job/synth.log; echo "$$name: synthesis of the mutant failed"; failed=1; continue; }; \
	  cp $(MUTANT_EQ_DIR)/reference/stlb.v $$job/in/golden.v; \
	  cp $(MUTANT_EQ_DIR)/reference/stlb.v.boxes $$job/in/golden.v.boxes; \
	  printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: 'stlb'" \
	    "verilog_design2_top: 'stlb'" \
	    "liberty_files: [$$lib_list]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'pclk']" \
	    "control_rule: off" \
	    "reset: {core_rst_n: 0, presetn: 0}" \
	    "reset_cycles: 32" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(MUTANT_EQ_WALL_S)" \
	    "threads: $(MUTANT_EQ_THREADS)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $$job/job.yaml; \
	  start=$$(date +%s); \
	  (cd $$job && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -m1 -o 'Verdict: .*' $$job/run.log); \
	  grep -m1 -o 'Found difference for PO: .*' $$job/run.log | sed "s/^/$$name: /"; \
	  echo "$$name: $${verdict:-no verdict line}, $$seconds s, log in $$job/run.log"; \
	  case $$status in \
	    0|1|2) [ -n "$$verdict" ] || failed=1 ;; \
	    *) echo "$$name: eqcheck exit $$status"; failed=1 ;; \
	  esac; \
	done; \
	[ -z "$$failed" ]
