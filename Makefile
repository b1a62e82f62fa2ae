# senna_doa: model, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/senna_doa.toml

include Makefile.flow

.PHONY: all model-test vectors vectors-check bench function mutants coverage ci

all: ci

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

vectors:
	$(PYTHON) model/gen_vectors.py

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

# lock, design.json and the bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# the function checks that CI holds: bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

# every stage to GDS, the project's own checks on the placed and routed design, and the whole sign-off run, then
# the revision with both ECOs on the routed base with its disturbance count, patch proofs, sign-off run, clock
# check and scan flush; all parts run, and any failure fails the target
SIGNOFF_OUT := build/signoff/senna_doa

.PHONY: signoff
signoff: finish
	status=0; \
	$(MAKE) flow-checks || status=1; \
	$(MAKE) x-check || status=1; \
	$(MAKE) clock-check CLOCK_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) scan-flush || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	if $(MAKE) eco-route; then \
	  for target in eco-disturbance eco-prove eco-signoff; do $(MAKE) $$target || status=1; done; \
	  $(MAKE) clock-check CLOCK_CHECK_ODB=$(ECO_RESULTS_2)/6_final.odb CLOCK_CHECK_NAME=clock_tree_eco || status=1; \
	  $(MAKE) scan-flush SCAN_NETLIST=$(ECO_RESULTS_2)/6_final.v SCAN_CHAINS=$(ECO_RESULTS_2)/scan_chains.txt \
	    SCAN_BUILD=build/scan_flush_eco || status=1; \
	else status=1; fi; \
	exit $$status

# what CI runs on every landing
ci: model-test vectors-check eco-vectors-check x-check function ci-flow

# four-state simulation in Icarus: no control output unknown after reset
# XCHECK_REPLACE lists files compiled in place of the design files of the same name
XCHECK_BUILD ?= build/xcheck
XCHECK_REPLACE ?=

.PHONY: x-check
x-check:
	$(PYTHON) tests/xcheck/xcheck.py --build $(XCHECK_BUILD) $(addprefix --replace ,$(XCHECK_REPLACE))

# scan flush: shift a pattern through the 8 chains of a gate-level netlist (or odb) against scan_chains.txt
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_BUILD ?= build/scan_flush
SCAN_DAMAGE ?= swap cut open
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)

.PHONY: scan-flush scan-flush-bad

scan-flush:
	$(SCAN_FLUSH)

# each damaged copy must fail the flush itself (exit 1, flush FAIL), not merely stop the check
scan-flush-bad:
	mkdir -p $(SCAN_BUILD)
	for damage in $(SCAN_DAMAGE); do \
	  $(SCAN_FLUSH) --damage $$damage | tee $(SCAN_BUILD)/damaged_$$damage.log; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 1 ] || ! grep -qx 'scan_flush: flush FAIL' $(SCAN_BUILD)/damaged_$$damage.log; then \
	    echo "scan-flush-bad: the $$damage copy was not rejected by the flush (exit $$status)"; exit 1; fi; \
	done
	@echo "scan-flush-bad: every damaged copy failed the flush"

# the revision with both ECOs: patched sources and their vectors
include eco/sources.mk

# functional ECOs on the routed base
include Makefile.eco
