# Seaside-STLB build: synthesis, layout stages, checks and sign-off

.DEFAULT_GOAL := final
THREADS ?= 8
SYNTH_DIR ?= build/stlb
RESULTS := $(SYNTH_DIR)
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports
PYTHON_EXE ?= python3
export THREADS
export RESULTS_DIR := $(abspath $(RESULTS))

include $(wildcard tools/*.mk)
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif
include formal/formal.mk

PLATFORM := build/platform
FLOW_COMMON := flow/settings.tcl flow/rc.tcl $(wildcard constraints/*) $(PLATFORM)/asap7_tech_m7.lef

# A stage runs again only when the content of its inputs changes. Its stamp holds the sha256 of
# the inputs, so new dates alone, or a rerun upstream that gives the same checkpoint, cost nothing.
# $(1) checkpoint, $(2) script, $(3) inputs, $(4) command that runs the script
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@stamp=$$(cat $(3) $(FLOW_COMMON) | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/$(1).odb ] && [ "$$(cat $(RESULTS)/$(1).stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(RESULTS)/$(1).stamp; \
	  echo "$(1): $(2), log in $(LOGS)/$(1).log"; \
	  $(or $(4),$(PNR_RUN)) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	  echo $$stamp > $(RESULTS)/$(1).stamp; \
	fi
endef

.PHONY: floorplan pdn place-global place cts route eco final gds picture images signoff ci-flow checks \
	check-layers clock-report clock-path utilization check-floorplan vt-share

floorplan: synth
	$(call stage,2_floorplan,flow/floorplan.tcl,$(RESULTS)/1_synth.v flow/floorplan.tcl flow/pins.tcl)

pdn: floorplan
	$(call stage,3_pdn,flow/pdn.tcl,$(RESULTS)/2_floorplan.odb flow/pdn.tcl)

PLACE_INPUTS := $(RESULTS)/3_pdn.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl \
	scripts/utilization.tcl

place-global: export PLACE_STOP = global
place-global: pdn
	$(call stage,4_1_global,flow/place.tcl,$(PLACE_INPUTS),$(PNR_CI_RUN))

place: pdn
	$(call stage,4_place,flow/place.tcl,$(PLACE_INPUTS))

cts: place
	$(call stage,5_cts,flow/cts.tcl,$(RESULTS)/4_place.odb flow/cts.tcl flow/clock_root.tcl flow/clock_legs.tcl flow/scan_order.tcl flow/clock_skew_trim.tcl flow/clock_gate_feeds.tcl $(wildcard tools/pnr.mk))

route: cts
	$(call stage,6_route,flow/route.tcl,$(RESULTS)/5_cts.odb flow/route.tcl flow/sram_trim.tcl)

eco: route
	$(call stage,7_eco,flow/eco.tcl,$(RESULTS)/6_route.odb flow/eco.tcl flow/sram_trim.tcl flow/clock_skew_trim.tcl)

final: eco
	$(call stage,final,flow/final.tcl,$(RESULTS)/7_eco.odb flow/final.tcl)
	@$(MAKE) --no-print-directory gds

# GDS merge in KLayout with the trimmed technology
gds:
	@stamp=$$(cat $(RESULTS)/final.def flow/gds_merge.py $(PLATFORM)/asap7_m7.lyt | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/final.gds ] && [ "$$(cat $(RESULTS)/final.gds.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "final.gds: up to date"; \
	else \
	  cells=$$(echo 'source $(PLATFORM)/platform.tcl; puts [join $$::platform(cell_gds)]' | tclsh); \
	  klayout -zz -rd def_file=$(RESULTS)/final.def -rd lyt=$(PLATFORM)/asap7_m7.lyt -rd "cells=$$cells" \
	    -rd out=$(RESULTS)/final.gds -r flow/gds_merge.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }; \
	  echo $$stamp > $(RESULTS)/final.gds.stamp; \
	fi

# Pictures of each checkpoint that has a DEF
picture:
	@for stage in 2_floorplan 3_pdn 4_place final; do \
	  if [ -f $(RESULTS)/$$stage.def ]; then \
	    PICTURE_DEF=$(RESULTS)/$$stage.def PICTURE_PNG=$(REPORTS)/$$stage.png QT_QPA_PLATFORM=offscreen \
	      openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$$stage.log 2>&1 \
	      && echo "picture: $(REPORTS)/$$stage.png" || { tail -5 $(LOGS)/picture_$$stage.log; exit 1; }; \
	  fi; \
	done

# Own checks
# LAYOUT_NEEDS= reads a finished layout in SYNTH_DIR as it stands, without building it.
LAYOUT_NEEDS ?= final
CLASS_CHECKPOINTS ?= 4_place final
check-layers: $(LAYOUT_NEEDS)
	$(PYTHON_EXE) scripts/check_layers.py $(RESULTS)/final.gds $(PLATFORM)/asap7_m7.map

clock-report: $(LAYOUT_NEEDS)
	@status=0; for corner in ss tt ff; do \
	  CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  cat $(REPORTS)/clock_report_$$corner.txt 2>/dev/null || { tail -20 $(LOGS)/clock_report_$$corner.log; status=1; }; \
	done; exit $$status

# Clock paths level by level at three corners, for the run records
clock-path: $(LAYOUT_NEEDS)
	@status=0; for corner in ss tt ff; do \
	  CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_path.tcl > $(LOGS)/clock_path_$$corner.log 2>&1 || status=1; \
	  head -2 $(REPORTS)/clock_path_$$corner.txt 2>/dev/null || { tail -20 $(LOGS)/clock_path_$$corner.log; status=1; }; \
	done; exit $$status

# Density by region on the placed and on the final layout, hold buffers included in the latter
utilization: place final
	$(PNR_RUN) scripts/utilization.tcl > $(LOGS)/utilization.log 2>&1 || { tail -20 $(LOGS)/utilization.log; exit 1; }
	@cat $(REPORTS)/utilization.txt
	@cp $(REPORTS)/utilization.txt $(REPORTS)/utilization_4_place.txt
	UTILIZATION_CHECKPOINT=final $(PNR_RUN) scripts/utilization.tcl > $(LOGS)/utilization_final.log 2>&1 \
	  || { tail -20 $(LOGS)/utilization_final.log; exit 1; }
	@cat $(REPORTS)/utilization.txt
	@cp $(REPORTS)/utilization.txt $(REPORTS)/utilization_final.txt

# Own static IR estimate, for the candidate floorplans at placement and after the tree
# (IR_CHECKPOINT=4_place, 5_cts or final); sign-off's IR check on the final layout is the verdict
IR_CHECKPOINT ?= 4_place
.PHONY: static-ir
static-ir: place
	IR_CHECKPOINT=$(IR_CHECKPOINT) $(PNR_RUN) scripts/static_ir.tcl > $(LOGS)/static_ir_$(IR_CHECKPOINT).log 2>&1 \
	  || { tail -20 $(LOGS)/static_ir_$(IR_CHECKPOINT).log; exit 1; }
	@cat $(REPORTS)/static_ir_$(IR_CHECKPOINT).txt

# The region check seen to fail on a placed layout whose channel 0 is overfilled
.PHONY: utilization-overfill
utilization-overfill: place
	$(PNR_RUN) scripts/overfill_channel.tcl > $(LOGS)/overfill.log 2>&1 || { tail -20 $(LOGS)/overfill.log; exit 1; }
	@grep -E "moved|overfill|channel 0 south" $(LOGS)/overfill.log

check-floorplan: place-global
	CHECK_CHECKPOINT=4_1_global $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	  || { tail -30 $(LOGS)/check_floorplan.log; exit 1; }
	@cat $(REPORTS)/check_floorplan.txt

# Scan chain items alone, on the final layout in the own checks
SCAN_CHECK_CHECKPOINT ?= final
SCAN_CHECK_NEEDS ?= final
.PHONY: check-scan
check-scan: $(SCAN_CHECK_NEEDS)
	@mkdir -p $(LOGS)
	CHECK_CHECKPOINT=$(SCAN_CHECK_CHECKPOINT) $(PNR_RUN) scripts/check_scan.tcl > $(LOGS)/check_scan.log 2>&1 \
	  || { tail -20 $(LOGS)/check_scan.log; exit 1; }
	@cat $(REPORTS)/check_scan_$(SCAN_CHECK_CHECKPOINT).txt

# The chain order by clock leaf on a copy of a tree checkpoint, written beside it as <checkpoint>_scan,
# and a copy of that with one chain that breaks a rule (SCAN_BREAK=end or balance), written as
# <checkpoint>_scan_<rule> with its own chain report
SCAN_CHECKPOINT ?= 5_cts
SCAN_BREAK ?= end
.PHONY: scan-order scan-break
scan-order:
	@mkdir -p $(LOGS)
	SCAN_CHECKPOINT=$(SCAN_CHECKPOINT) $(PNR_RUN) scripts/scan_reorder.tcl > $(LOGS)/scan_order.log 2>&1 \
	  || { tail -20 $(LOGS)/scan_order.log; exit 1; }
	@cat $(REPORTS)/scan_order.txt

scan-break:
	@mkdir -p $(LOGS)
	SCAN_CHECKPOINT=$(SCAN_CHECKPOINT)_scan SCAN_BREAK=$(SCAN_BREAK) $(PNR_RUN) scripts/scan_break.tcl \
	  > $(LOGS)/scan_break.log 2>&1 || { tail -20 $(LOGS)/scan_break.log; exit 1; }
	@grep -E '^moved' $(LOGS)/scan_break.log

vt-share: $(LAYOUT_NEEDS)
	tclsh scripts/vt_share.tcl $(RESULTS)/final.v

# scan_en in the shift mode at SS and FF: setup and hold into each clock's registers, and its slew
scan-enable: $(LAYOUT_NEEDS)
	@status=0; for corner in ss ff; do \
	  SCAN_CORNER=$$corner $(PNR_RUN) scripts/scan_enable.tcl > $(LOGS)/scan_enable_$$corner.log 2>&1 || status=1; \
	  cat $(REPORTS)/scan_enable_$$corner.txt 2>/dev/null || { tail -20 $(LOGS)/scan_enable_$$corner.log; status=1; }; \
	done; exit $$status

# Reports for the run records: setup paths by class at placement and on the final layout, and the
# hold buffers
.PHONY: path-classes hold-buffers scan-enable
path-classes: $(LAYOUT_NEEDS)
	@for checkpoint in $(CLASS_CHECKPOINTS); do \
	  CLASS_CHECKPOINT=$$checkpoint $(PNR_RUN) scripts/path_classes.tcl > $(LOGS)/path_classes_$$checkpoint.log 2>&1 \
	    || { tail -20 $(LOGS)/path_classes_$$checkpoint.log; exit 1; }; \
	  sed -n '1,/^$$/p' $(REPORTS)/path_classes_$$checkpoint.txt; \
	done

# The worst setup path of each class on a final layout as it stands, clock and data part by part,
# and our setup slack against sign-off's at each endpoint that sign-off times. DIAG_LAYOUT is the
# layout's folder, DIAG_SIGNOFF the timing folder of its sign-off, DIAG_REPORTS takes the reports.
# The 1.6 ECO layout also needs the 1.5 skew trim report in DIAG_TRIM_REPORTS. DIAG_PATHS can name
# the path_diagnosis.tsv of other layouts, whose worst paths are then taken apart on this one too.
DIAG_LAYOUT ?= $(RESULTS)
DIAG_SIGNOFF ?= build/signoff/stlb/timing
DIAG_REPORTS ?= $(REPORTS)/diagnosis
DIAG_MODES ?= func shift
DIAG_TRIM_REPORTS ?= $(wildcard $(DIAG_LAYOUT)/reports/*clock_trim.txt)
DIAG_PATHS ?=
DIAG_ENV = RESULTS_DIR=$(abspath $(DIAG_LAYOUT)) REPORTS_DIR=$(abspath $(DIAG_REPORTS))
.PHONY: path-diagnosis
path-diagnosis: $(LAYOUT_NEEDS)
	@mkdir -p $(DIAG_REPORTS)/logs
	@$(DIAG_ENV) DIAG_TRIM_REPORTS="$(abspath $(DIAG_TRIM_REPORTS))" DIAG_PATHS="$(abspath $(DIAG_PATHS))" \
	  $(PNR_RUN) scripts/path_diagnosis.tcl \
	  > $(DIAG_REPORTS)/logs/path_diagnosis.log 2>&1 || { tail -20 $(DIAG_REPORTS)/logs/path_diagnosis.log; exit 1; }
	@sed -n '1,/^$$/p' $(DIAG_REPORTS)/path_diagnosis.txt
	@test -z "$(DIAG_PATHS)" || sed -n '1,/^$$/p' $(DIAG_REPORTS)/path_diagnosis_others.txt
	@for mode in $(DIAG_MODES); do \
	  $(DIAG_ENV) DIAG_MODE=$$mode DIAG_SIGNOFF=$(abspath $(DIAG_SIGNOFF)) $(PNR_RUN) scripts/endpoint_compare.tcl \
	    > $(DIAG_REPORTS)/logs/endpoint_compare_$$mode.log 2>&1 \
	    || { tail -20 $(DIAG_REPORTS)/logs/endpoint_compare_$$mode.log; exit 1; }; \
	  sed -n '1,/^$$/p' $(DIAG_REPORTS)/endpoint_compare_$$mode.txt; \
	done

# Judgement of a flow change at the tree stage, before routing: setup by class, skew, hold
# buffers, cell power, each region's cell area added since placement, and the own static IR estimate
# at the root's leaves and the front-end cells beside the same estimate on JUDGE_REFERENCE
JUDGE_CHECKPOINT ?= 5_cts
JUDGE_REFERENCE ?= build/release_1_6/build/eco
.PHONY: tree-judgement
tree-judgement:
	@PNR_RUN="$(PNR_RUN)" RESULTS=$(RESULTS) JUDGE_CHECKPOINT=$(JUDGE_CHECKPOINT) JUDGE_REFERENCE=$(JUDGE_REFERENCE) \
	  scripts/tree_judgement.sh

# The final layout timed at another functional period, SS and FF: GRADE_PERIOD=1111 for the
# 900 MHz part
GRADE_PERIOD ?= 1111
.PHONY: grade-timing
grade-timing: final
	@for corner in ss ff; do \
	  GRADE_PERIOD=$(GRADE_PERIOD) GRADE_CORNER=$$corner $(PNR_RUN) scripts/grade_timing.tcl \
	    > $(LOGS)/grade_$(GRADE_PERIOD)_$$corner.log 2>&1 || { tail -20 $(LOGS)/grade_$(GRADE_PERIOD)_$$corner.log; exit 1; }; \
	  cat $(REPORTS)/grade_$(GRADE_PERIOD)_$$corner.txt; \
	done

# On the final layout the pins that the hold buffers protect are timed in each mode at SS and FF, one
# session each, before the count combines them. HOLD_NEEDS= reads a finished layout as it stands, and
# REPORTS and LOGS move the reports and logs.
HOLD_NEEDS ?= final
HOLD_SESSIONS := func_ss func_ff shift_ss shift_ff
hold-buffers: $(HOLD_NEEDS)
	@mkdir -p $(LOGS) $(REPORTS)
	@for session in $(HOLD_SESSIONS); do \
	  rm -f $(REPORTS)/hold_timing_$$session.tsv $(REPORTS)/clock_arrivals_$$session.tsv; \
	  echo "hold-buffers: $$session, log in $(LOGS)/hold_timing_$$session.log"; \
	  REPORTS_DIR=$(abspath $(REPORTS)) HOLD_SESSION=$$session $(PNR_RUN) scripts/hold_buffers.tcl \
	    > $(LOGS)/hold_timing_$$session.log 2>&1 || { tail -20 $(LOGS)/hold_timing_$$session.log; exit 1; }; \
	done
	@rm -f $(REPORTS)/hold_buffers_final.txt
	REPORTS_DIR=$(abspath $(REPORTS)) $(PNR_RUN) scripts/hold_buffers.tcl > $(LOGS)/hold_buffers.log 2>&1 \
	  || { tail -20 $(LOGS)/hold_buffers.log; exit 1; }
	@cat $(REPORTS)/hold_buffers_final.txt

checks: check-layers clock-report clock-path utilization check-floorplan check-scan vt-share scan-enable scan-sim \
	xcheck hold-buffers wrap-bench proofs

# CI: through global placement, with the floorplan check, equivalence and the early sign-off
ci-flow: place-global check-floorplan
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(RESULTS)/4_1_global.v
	signoff run signoff/stlb.toml --early $(RESULTS)/4_1_global.def

# Whole sign-off after every own check and the hand-off views
signoff: final checks views views-check views-compare views-report
	signoff run signoff/stlb.toml

# Release 1.6 from its release commit d8472a7, the 1.5 layout and the ECO on it, in a clone of its own
RELEASE_1_6 ?= build/release_1_6
.PHONY: release-1-6
release-1-6:
	@test -d $(RELEASE_1_6)/.git || git clone -q --no-checkout . $(RELEASE_1_6)
	@cd $(RELEASE_1_6) && git checkout -q d8472a7 && $(MAKE) --no-print-directory eco-layout THREADS=$(THREADS)

# Age-matrix write cases of the parked-load buffer over the bench runs (a probe bound into the
# buffer, outside the sign-off bench): make age-cases AGE_TESTS=replay_order
AGE_TESTS ?=
.PHONY: age-cases
age-cases:
	scripts/age_cases.sh -o build/age/cases $(AGE_TESTS)

# Committed pictures: the README's layout and the placement view of the run records
images: picture
	convert $(REPORTS)/final.png -resize 300x -colors 64 doc/images/layout.png
	convert $(REPORTS)/4_place.png -resize 420x -colors 64 runs/images/placed.png
	convert $(REPORTS)/final.png -resize 450x -colors 64 runs/images/layout_1_8.png

# The test command of CI: sign-off's function checks, the flow through global placement and the
# checks on the placed design, each counted in the closing line
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views: GDS, abstract LEF, Liberty of each mode at SS and FF (one session a mode and
# corner, so the fast model never takes the slow corner's delays), netlist, SPEF and one
# stand-alone SDC a mode
VIEWS := $(RESULTS)/views
VIEW_MODES := func shift
VIEWS_NEEDS ?= final
.PHONY: views views-check views-compare views-report
views: $(VIEWS_NEEDS)
	@mkdir -p $(VIEWS) $(LOGS)
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode SDC"; \
	  VIEW_MODE=$$mode $(PNR_RUN) flow/views_sdc.tcl > $(LOGS)/views_sdc_$$mode.log 2>&1 || { tail -20 $(LOGS)/views_sdc_$$mode.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do for corner in ss ff; do \
	  echo "views: $$mode $$corner"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(LOGS)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(RESULTS)/final.gds $(RESULTS)/final.v $(RESULTS)/final.spef $(VIEWS)/
	@ls $(VIEWS)

# Read-back of each hand-off SDC against its source, mode by mode, at SS and FF, one session each.
# HANDOFF_SDC points the check at another folder of SDCs, and READBACK moves its results.
READBACK ?= $(RESULTS)/readback
HANDOFF_SDC ?= $(VIEWS)
views-check:
	@mkdir -p $(READBACK)
	@for mode in $(VIEW_MODES); do for corner in ss ff; do \
	  for run in source:constraints/stlb_$$mode.sdc handoff:$(HANDOFF_SDC)/stlb_$${mode}_$$corner.sdc; do \
	    name=$${mode}_$${corner}_$${run%%:*}; rm -f $(READBACK)/$$name.tsv; \
	    READBACK_CORNER=$$corner READBACK_SDC=$${run#*:} READBACK_OUT=$(READBACK)/$$name.tsv \
	      $(PNR_RUN) scripts/sdc_readback.tcl > $(READBACK)/$$name.log 2>&1 || tail -5 $(READBACK)/$$name.log; \
	  done; \
	done; done
	@tclsh scripts/sdc_compare.tcl $(READBACK) $(HANDOFF_SDC) > $(READBACK)/views_check.txt; status=$$?; \
	  cat $(READBACK)/views_check.txt; exit $$status

# Each model against the block: an input and an output of the mode (lookup port 0 in the functional
# mode, scan_en and scan_out[0] in the shift mode), timed on the Liberty model and on the block's
# netlist and SPEF with the same budgets, one session a mode, corner and side, within 2 ps
COMPARE := $(RESULTS)/model_compare
views-compare:
	@mkdir -p $(COMPARE)
	@for mode in $(VIEW_MODES); do for corner in ss ff; do for side in block model; do \
	  name=$${mode}_$${corner}_$$side; rm -f $(COMPARE)/$$name.tsv; \
	  COMPARE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_SIDE=$$side COMPARE_OUT=$(COMPARE)/$$name.tsv \
	    $(PNR_RUN) scripts/model_compare.tcl > $(COMPARE)/$$name.log 2>&1 || tail -5 $(COMPARE)/$$name.log; \
	done; done; done
	@status=0; printf '%-6s %-6s %-16s %-6s %10s %10s %8s\n' mode corner port check block model diff; \
	for mode in $(VIEW_MODES); do for corner in ss ff; do \
	  name=$${mode}_$$corner; \
	  if [ ! -s $(COMPARE)/$${name}_block.tsv ] || [ ! -s $(COMPARE)/$${name}_model.tsv ]; then \
	    echo "views-compare: $$mode $$corner has no figures"; status=1; continue; fi; \
	  paste $(COMPARE)/$${name}_block.tsv $(COMPARE)/$${name}_model.tsv | awk -v mode=$$mode -v corner=$$corner ' \
	    { ok = ($$3 ~ /^-?[0-9.]+$$/ && $$6 ~ /^-?[0-9.]+$$/); diff = $$6 - $$3; \
	      bad = ($$1 != $$4 || $$2 != $$5 || !ok || diff > 2 || diff < -2); \
	      block = $$3 ~ /^-?[0-9.]+$$/ ? sprintf("%.2f", $$3) : ($$3 == "" ? "missing" : $$3); \
	      model = $$6 ~ /^-?[0-9.]+$$/ ? sprintf("%.2f", $$6) : ($$6 == "" ? "missing" : $$6); \
	      printf "%-6s %-6s %-16s %-6s %10s %10s %8s%s\n", mode, corner, $$1, $$2, block, model, \
	        ok ? sprintf("%.2f", diff) : "-", bad ? "  FAIL" : ""; \
	      if (bad) failed = 1 } \
	    END { if (NR != 4) { printf "views-compare: %s %s has %d figures of 4\n", mode, corner, NR; failed = 1 }; exit failed }' || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "views-compare: PASS, every model within 2 ps of the block"; else echo "views-compare: FAIL"; fi; exit $$status

# Figures of the built views, for the run record and the integration notes
views-report:
	@mkdir -p $(REPORTS)
	python3 scripts/views_report.py $(RESULTS) $(REPORTS)/views_report.txt
