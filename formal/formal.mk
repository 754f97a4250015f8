# Proofs at the ports for the mutants that sign-off's mutant check leaves alive (R46), with SymbiYosys

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT_S ?= 900
FORMAL_MITERS := $(FORMAL_DIR)/miter_M13.sv $(FORMAL_DIR)/miter_M18.sv $(FORMAL_DIR)/miter_LOST.sv

# file:task of each proof, of each run that breaks a rule and must fail, and of the cover runs
FORMAL_PROOFS := m13_fill_gate:proof m18_request_sync:core_1000 m18_request_sync:core_1111 lost_slot_reset:proof
FORMAL_BAD := m13_fill_gate:bad_half_cycle_inputs m18_request_sync:bad_core_reset_20 lost_slot_reset:bad_short_reset
FORMAL_COVERS := m13_fill_gate:cover m18_request_sync:cover lost_slot_reset:cover

$(FORMAL_DIR)/miter_%.sv: scripts/mutant_rtl.py $(wildcard rtl/*.sv)
	python3 scripts/mutant_rtl.py $(FORMAL_DIR) $*

# One run of the task named by the shell variable run (file:task). The task's own time limit is in
# its .sby file, and the outer one only stops a hung run. $(1) is the shell variable for the status.
define formal_run
	file=$${run%%:*}; task=$${run##*:}; work=$(abspath $(FORMAL_DIR))/$${file}_$${task}; \
	rm -rf $$work; \
	(cd formal && timeout $(FORMAL_TIMEOUT_S) sby -f -d $$work $$file.sby $$task > $$work.log 2>&1); \
	$(1)=$$(cut -d' ' -f1 $$work/status 2>/dev/null); $(1)=$${$(1):-NO-STATUS}; \
	seconds=$$(cut -d' ' -f3 $$work/status 2>/dev/null)
endef

# Every proof must end PASS. FAIL, UNKNOWN (undecided), TIMEOUT, ERROR or a missing status fails.
.PHONY: proofs proofs-bad proofs-cover
proofs: $(FORMAL_MITERS)
	@failed=; \
	for run in $(FORMAL_PROOFS); do \
	  $(call formal_run,status); \
	  engine=$$(grep -m1 -oE 'summary: engine_0 \([^)]*\)' $$work/logfile.txt 2>/dev/null | sed 's/summary: engine_0 (\(.*\))/\1/'); \
	  kind=$$(grep -qs 'successful proof by k-induction' $$work/logfile.txt && echo 'k-induction' || echo 'no proof'); \
	  echo "$$file $$task: $$status ($$kind, engine $${engine:-none}, $${seconds:-?} s), log in $$work/logfile.txt"; \
	  if [ "$$status" != PASS ] || [ "$$kind" != k-induction ]; then \
	    grep -s 'failed assertion' $$work/logfile.txt | head -3; failed=1; \
	  fi; \
	done; \
	[ -z "$$failed" ]

# Each run breaks one rule of the block, and passes here only if it fails with a counterexample.
proofs-bad: $(FORMAL_MITERS)
	@failed=; \
	for run in $(FORMAL_BAD); do \
	  $(call formal_run,status); \
	  if [ "$$status" = FAIL ] && [ -f $$work/engine_0/trace.vcd ]; then \
	    echo "$$file $$task: FAIL as it must ($${seconds:-?} s), trace in $$work/engine_0/trace.vcd"; \
	    grep 'summary:   failed assertion' $$work/logfile.txt | sed 's/.*summary:   /  /'; \
	  else \
	    echo "$$file $$task: $$status, but a counterexample was expected, log in $$work/logfile.txt"; failed=1; \
	  fi; \
	done; \
	[ -z "$$failed" ]

# Runs that the assumptions must leave open, so that no proof holds because the rules exclude everything
proofs-cover: $(FORMAL_MITERS)
	@failed=; \
	for run in $(FORMAL_COVERS); do \
	  $(call formal_run,status); \
	  echo "$$file $$task: $$status ($${seconds:-?} s)"; \
	  grep 'summary:   reached cover statement' $$work/logfile.txt | sed 's/.*summary:   /  /'; \
	  [ "$$status" = PASS ] || failed=1; \
	done; \
	[ -z "$$failed" ]
