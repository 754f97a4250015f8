# Equivalence of the last CI netlist against the RTL

EQUIV_NETLIST ?= $(firstword $(wildcard $(SYNTH_DIR)/4_place.v) $(SYNTH_DIR)/1_synth.v)
EQCHECK_DIR ?= $(SYNTH_DIR)/eqcheck
EQCHECK_WALL_S ?= 900
EQCHECK_THREADS ?= 8

# The job runs under golden_x: free, where the netlist must agree whatever value an x of the reference takes.
# A reference with any x source is refused before the run, so every such place must be closed in the RTL.
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the resolved folder with the inputs in in/.
.PHONY: equivalence
equivalence:
	@test -f $(EQUIV_NETLIST) || { echo "eqcheck: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -d $(SYNTH_DIR)/1_synth_stages || { echo "eqcheck: no synthesis stages in $(SYNTH_DIR)/1_synth_stages"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	libs=$$(echo 'source build/platform/platform.tcl; puts [join $$::platform(libs_ss)]' | tclsh) && \
	$(GATESYN) ref --top stlb -G NUM_MSHR=$(NUM_MSHR) $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/findings.txt; then \
	  echo "eqcheck: the reference of the RTL holds x sources, which golden_x: free does not allow:"; \
	  grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/findings.txt | sed 's/^/  /'; \
	  grep -E '^warning .*pass the end' $(EQCHECK_DIR)/in/findings.txt | cut -d: -f1-2 | sed 's/^warning /  read past the end at /'; \
	  echo "eqcheck: guard each of them in the RTL (findings in $(EQCHECK_DIR)/in/findings.txt)"; \
	  exit 1; \
	fi
	perl -0pe 's/(module\s+stlb\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/^(\s*)output(\s+\[7:0\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
	  $(EQUIV_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	@! grep -qE '^\s*output.*\bscan_out\b' $(EQCHECK_DIR)/in/netlist.v || { echo "eqcheck: scan_out is still a port of the netlist copy"; exit 1; }
	cp -r $(SYNTH_DIR)/1_synth_stages $(EQCHECK_DIR)/in/stages
	libs=$$(echo 'source build/platform/platform.tcl; puts [join $$::platform(libs_ss) {, }]' | tclsh) && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'stlb'" \
	  "verilog_design2_top: 'stlb'" \
	  "liberty_files: [$$libs]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "threads: $(EQCHECK_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQCHECK_DIR)/job.yaml
	(cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	grep -E 'Verdict' $(EQCHECK_DIR)/run.log; \
	[ $$status -eq 0 ] || { echo "eqcheck: exit $$status on $(EQUIV_NETLIST)"; exit 1; }

# Release 1.7 roll-in: the RTL of main against the final netlist of release 1.6, built from its
# release commit, with scan held off
.PHONY: equivalence-1-6
equivalence-1-6: release-1-6 synth
	@$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(RELEASE_1_6)/build/eco/final.v EQCHECK_DIR=build/equiv_1_6
