# Own checks on the release 1.6 ECO layout, each run on the layout in $(ECO) as it stands

ECO_CHECK_STEPS := eco-check-layers eco-clock-report eco-utilization eco-check-scan eco-vt-share eco-scan-enable \
	eco-scan-sim eco-xcheck eco-hold-buffers eco-static-ir eco-path-classes eco-select-paths eco-equivalence
ECO_IR_GROUPS := new cells=eco16_* u_arbiter.lost_slot* u_events.step_q?7?* u_events.g_counter?12?*;clock leaves=clkbuf_leaf_*_clock_trunk

.PHONY: eco-checks eco-layout-present eco-views eco-images eco-select-paths $(ECO_CHECK_STEPS)

# Every check runs, and the target fails at the end if any of them failed.
eco-checks: eco-layout-present
	@failed=; for step in $(ECO_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL in$$failed"; exit 1; fi; \
	echo "eco-checks: PASS, $(words $(ECO_CHECK_STEPS)) checks on $(ECO)"

eco-layout-present:
	@for file in 8_eco_place.odb final.odb final.v final.gds final.spef reports/scan_order.txt; do \
	  test -f $(ECO)/$$file || { echo "eco-checks: no $(ECO)/$$file, make eco-layout first"; exit 1; }; \
	done
	@mkdir -p $(ECO)/reports $(ECO)/logs

eco-check-layers eco-clock-report eco-vt-share eco-scan-enable: eco-layout-present
	@$(MAKE) --no-print-directory $(@:eco-%=%) SYNTH_DIR=$(ECO) LAYOUT_NEEDS=

eco-check-scan: eco-layout-present
	@$(MAKE) --no-print-directory check-scan SYNTH_DIR=$(ECO) SCAN_CHECK_NEEDS=

eco-scan-sim: eco-layout-present
	@$(MAKE) --no-print-directory scan-sim SYNTH_DIR=$(ECO)

eco-xcheck: eco-layout-present
	@$(MAKE) --no-print-directory eco-src
	@$(MAKE) --no-print-directory xcheck DESIGN_JSON=eco/design.json SIM_DIR=$(ECO)/sim

# Region densities at the ECO placement and on the final layout, at most 80%
eco-utilization: eco-layout-present
	@for checkpoint in 8_eco_place final; do \
	  RESULTS_DIR=$(abspath $(ECO)) UTILIZATION_CHECKPOINT=$$checkpoint $(PNR_RUN) scripts/utilization.tcl \
	    > $(ECO)/logs/utilization_$$checkpoint.log 2>&1 || { tail -20 $(ECO)/logs/utilization_$$checkpoint.log; exit 1; }; \
	  cp $(ECO)/reports/utilization.txt $(ECO)/reports/utilization_$$checkpoint.txt; \
	  cat $(ECO)/reports/utilization_$$checkpoint.txt; \
	done

# Hold buffers by class, and those that the ECO added apart
eco-hold-buffers: eco-layout-present
	@$(MAKE) --no-print-directory hold-buffers SYNTH_DIR=$(ECO) HOLD_NEEDS=
	@python3 eco/new_hold_buffers.py $(RESULTS)/final.v $(ECO)/final.v $(ECO)/reports/hold_buffers_final.txt \
	  | tee $(ECO)/reports/hold_buffers_new.txt

# Own static IR estimate at the ECO placement and on the final layout, with the drop at the new
# cells and at the clock leaves
eco-static-ir: eco-layout-present
	@for checkpoint in 8_eco_place final; do \
	  RESULTS_DIR=$(abspath $(ECO)) IR_CHECKPOINT=$$checkpoint IR_GROUPS='$(ECO_IR_GROUPS)' $(PNR_RUN) scripts/static_ir.tcl \
	    > $(ECO)/logs/static_ir_$$checkpoint.log 2>&1 || { tail -20 $(ECO)/logs/static_ir_$$checkpoint.log; exit 1; }; \
	  cat $(ECO)/reports/static_ir_$$checkpoint.txt; \
	done

eco-path-classes: eco-layout-present
	@$(MAKE) --no-print-directory path-classes SYNTH_DIR=$(ECO) LAYOUT_NEEDS= CLASS_CHECKPOINTS="8_eco_place final"

# The ECO netlist against the patched RTL
eco-equivalence: eco-layout-present
	@$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO) DESIGN_JSON=eco/design.json EQUIV_NETLIST=$(ECO)/final.v

# Hand-off views of the ECO layout, read back as for 1.5, and its abstract against 1.5's
eco-views: eco-layout-present
	@$(MAKE) --no-print-directory views views-check views-compare views-report SYNTH_DIR=$(ECO) VIEWS_NEEDS=
	@cmp $(RESULTS)/views/stlb.lef $(ECO)/views/stlb.lef && echo "eco-views: abstract LEF byte-identical to 1.5's"

# The ECO layout's picture with its new cells marked, for the run record
eco-images: eco-layout-present
	python3 eco/new_cells.py $(RESULTS)/final.v $(ECO)/final.v > $(ECO)/reports/eco_cells.txt
	PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(ECO)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO)/logs/picture.log 2>&1 || { tail -5 $(ECO)/logs/picture.log; exit 1; }
	python3 eco/mark_cells.py $(ECO)/final.def $(ECO)/reports/eco_cells.txt $(ECO)/reports/final.png $(ECO)/reports/eco.png
	convert $(ECO)/reports/eco.png -resize 450x -colors 64 runs/images/eco_1_6.png

# Worst setup paths of the select stage at the ECO placement and on the final layout, beside 1.5's
eco-select-paths: eco-layout-present
	@mkdir -p $(ECO)/reports/release_1_5
	RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(ECO))/reports/release_1_5 SELECT_CHECKPOINT=final \
	  $(PNR_RUN) eco/select_paths.tcl > $(ECO)/logs/select_paths_1_5.log 2>&1 || { tail -20 $(ECO)/logs/select_paths_1_5.log; exit 1; }
	@for checkpoint in 8_eco_place final; do \
	  RESULTS_DIR=$(abspath $(ECO)) SELECT_CHECKPOINT=$$checkpoint $(PNR_RUN) eco/select_paths.tcl \
	    > $(ECO)/logs/select_paths_$$checkpoint.log 2>&1 || { tail -20 $(ECO)/logs/select_paths_$$checkpoint.log; exit 1; }; \
	done
	@cat $(ECO)/reports/release_1_5/select_paths_final.txt $(ECO)/reports/select_paths_8_eco_place.txt $(ECO)/reports/select_paths_final.txt
