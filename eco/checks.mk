# Own checks on the release 1.1 layout

ECO_CHECK_DIR ?= $(ECO)
ECO_CHECK_REPORTS = $(ECO_CHECK_DIR)/reports
ECO_CHECK_LOGS = $(ECO_CHECK_DIR)/logs
ECO_CLOCK_REFERENCE = $(ECO_CHECK_REPORTS)/release_1.0
ECO_CHECK_STEPS := eco-check-layers eco-clock-report eco-scan-sim eco-xcheck eco-check-floorplan

.PHONY: eco-checks eco-layout-present $(ECO_CHECK_STEPS)

# Every check runs, and the target fails at the end if any of them failed.
eco-checks: eco-layout-present
	@failed=; for step in $(ECO_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL in$$failed"; exit 1; fi; \
	echo "eco-checks: PASS, $(words $(ECO_CHECK_STEPS)) checks on $(ECO_CHECK_DIR)"

eco-layout-present:
	@for file in final.odb final.v final.gds; do \
	  test -f $(ECO_CHECK_DIR)/$$file || { echo "eco-checks: no $(ECO_CHECK_DIR)/$$file, make eco-layout first"; exit 1; }; \
	done
	@mkdir -p $(ECO_CHECK_REPORTS) $(ECO_CHECK_LOGS)

eco-check-layers: eco-layout-present
	$(PYTHON_EXE) scripts/check_layers.py $(ECO_CHECK_DIR)/final.gds $(PLATFORM)/asap7_m7.map

# The tree is not touched by the ECO, so each corner's figures must equal those of 1.0 at final.
# The 1.0 reports are made once, in the ECO's own report folder, and again when its layout is newer.
eco-clock-report: eco-layout-present
	@status=0; mkdir -p $(ECO_CLOCK_REFERENCE); for corner in ss tt ff; do \
	  reference=$(ECO_CLOCK_REFERENCE)/clock_report_$$corner.txt; \
	  if [ ! -s $$reference ] || [ $(RESULTS)/final.odb -nt $$reference ]; then \
	    rm -f $$reference; \
	    RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(ECO_CLOCK_REFERENCE)) CLOCK_CHECKPOINT=final \
	      CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl > $(ECO_CLOCK_REFERENCE)/clock_report_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_CLOCK_REFERENCE)/clock_report_$$corner.log; status=1; }; \
	  fi; \
	  RESULTS_DIR=$(abspath $(ECO_CHECK_DIR)) CLOCK_CHECKPOINT=final CLOCK_CORNER=$$corner \
	    $(PNR_RUN) scripts/clock_report.tcl > $(ECO_CHECK_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  cat $(ECO_CHECK_REPORTS)/clock_report_$$corner.txt 2>/dev/null || { tail -20 $(ECO_CHECK_LOGS)/clock_report_$$corner.log; status=1; }; \
	  $(PYTHON_EXE) scripts/clock_compare.py $$reference $(ECO_CHECK_REPORTS)/clock_report_$$corner.txt || status=1; \
	done; exit $$status

# The ECO leaves the chains alone, so they are held to the 1.0 stitch report.
eco-scan-sim: eco-layout-present
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_CHECK_DIR)/final.v SCAN_DIR=$(ECO_CHECK_DIR)/scan \
	  SCAN_STITCH_REPORT=$(REPORTS)/scan_chains.txt

eco-xcheck: eco-layout-present
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=eco/design.json SIM_DIR=$(ECO_CHECK_DIR)/sim

eco-check-floorplan: eco-layout-present
	RESULTS_DIR=$(abspath $(ECO_CHECK_DIR)) CHECK_CHECKPOINT=final $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(ECO_CHECK_LOGS)/check_floorplan.log 2>&1 || { tail -30 $(ECO_CHECK_LOGS)/check_floorplan.log; exit 1; }
	@cat $(ECO_CHECK_REPORTS)/check_floorplan.txt
