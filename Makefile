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
# the revision with both ECOs on the routed base with its disturbance count, supply grid check, patch proofs,
# sign-off run, clock check and scan flush. Parts that do not need each other run side by side, at most
# SIGNOFF_PARTS at once, each with its pinned thread count (flow 8, ECO stages 8, sign-off runs SIGNOFF_JOBS). Every
# part runs to its end, and any failure fails the target.
SIGNOFF_OUT := build/signoff/senna_doa
SIGNOFF_PARTS := 6
SIGNOFF_JOBS := 4
SIGNOFF_JOBS_ECO := 8
SIGNOFF_LOGS := build/signoff_parts
SIGNOFF_TARGETS := x-check synth eco-synth eco-patch-1 base-flow base-checks base-signoff eco1-route eco-prove-1 \
  eco2-route eco-prove-2 eco-disturbance eco-supply-grid eco-signoff eco-clock-check eco-scan-flush

.PHONY: signoff $(addprefix signoff-part-,$(SIGNOFF_TARGETS))

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --keep-going --jobs $(SIGNOFF_PARTS) $(addprefix signoff-part-,$(SIGNOFF_TARGETS))

# $(1) part, $(2) its commands: the output goes to the part's log, its verdict and minutes to the make log
define SIGNOFF_PART
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); echo "signoff part $(1): started $$(date -u '+%F %T')"; \
	( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "signoff part $(1): $$verdict in $$minutes min, log $(SIGNOFF_LOGS)/$(1).log"; \
	exit $$status
endef

signoff-part-x-check:
	$(call SIGNOFF_PART,x-check,$(MAKE) x-check)

signoff-part-synth:
	$(call SIGNOFF_PART,synth,$(MAKE) synth)

signoff-part-eco-synth:
	$(call SIGNOFF_PART,eco-synth,$(MAKE) eco-synth)

signoff-part-eco-patch-1: signoff-part-synth signoff-part-eco-synth
	$(call SIGNOFF_PART,eco-patch-1,$(MAKE) $(ECO_WORK)/eco1.json)

signoff-part-base-flow: signoff-part-synth
	$(call SIGNOFF_PART,base-flow,$(MAKE) finish)

signoff-part-base-checks: signoff-part-base-flow
	$(call SIGNOFF_PART,base-checks,status=0; \
	  $(MAKE) flow-checks || status=1; \
	  $(MAKE) clock-check CLOCK_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	  $(MAKE) scan-flush || status=1; \
	  exit $$status)

signoff-part-base-signoff: signoff-part-base-flow
	$(call SIGNOFF_PART,base-signoff,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT))

signoff-part-eco1-route: signoff-part-base-flow signoff-part-eco-patch-1
	$(call SIGNOFF_PART,eco1-route,$(MAKE) $(ECO_RESULTS_1)/6_final.odb)

signoff-part-eco-prove-1: signoff-part-eco1-route
	$(call SIGNOFF_PART,eco-prove-1,$(MAKE) eco-prove-1)

signoff-part-eco2-route: signoff-part-eco1-route
	$(call SIGNOFF_PART,eco2-route,$(MAKE) eco-route)

signoff-part-eco-prove-2: signoff-part-eco2-route
	$(call SIGNOFF_PART,eco-prove-2,$(MAKE) eco-prove-2)

signoff-part-eco-disturbance: signoff-part-eco2-route
	$(call SIGNOFF_PART,eco-disturbance,$(MAKE) eco-disturbance)

signoff-part-eco-supply-grid: signoff-part-eco2-route
	$(call SIGNOFF_PART,eco-supply-grid,$(MAKE) eco-supply-grid)

signoff-part-eco-signoff: signoff-part-eco2-route
	$(call SIGNOFF_PART,eco-signoff,$(MAKE) eco-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS_ECO))

signoff-part-eco-clock-check: signoff-part-eco2-route
	$(call SIGNOFF_PART,eco-clock-check,$(MAKE) clock-check CLOCK_CHECK_ODB=$(ECO_RESULTS_2)/6_final.odb \
	  CLOCK_CHECK_NAME=clock_tree_eco)

signoff-part-eco-scan-flush: signoff-part-eco2-route
	$(call SIGNOFF_PART,eco-scan-flush,$(MAKE) scan-flush SCAN_NETLIST=$(ECO_RESULTS_2)/6_final.v \
	  SCAN_CHAINS=$(ECO_RESULTS_2)/scan_chains.txt SCAN_BUILD=build/scan_flush_eco)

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

# power by unit and kind, clock network by role and level, and the share of register clock edges that the gates
# stop, from a sign-off run's power table and activity (POWER_SIGNOFF, its output folder) and its database
POWER_SIGNOFF ?= build/signoff/senna_doa
POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_BUILD ?= build/power_split

.PHONY: power-split placed-power
power-split:
	mkdir -p $(POWER_BUILD)
	ODB=$(POWER_ODB) OUT=$(POWER_BUILD)/clock_network.tsv openroad -no_init -exit scripts/clock_network_list.tcl
	$(PYTHON) scripts/power_split.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_BUILD)/clock_network.tsv \
	  $(POWER_SIGNOFF)/report.json | tee $(POWER_BUILD)/split.txt
	$(PYTHON) scripts/gate_share.py $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_BUILD)/clock_network.tsv \
	  $(POWER_SIGNOFF)/report.json | tee $(POWER_BUILD)/gate_share.txt

# estimated power of a database before routing (PLACED_POWER_ODB), with the activity of a sign-off run on it
# (PLACED_POWER_RUN, its output folder) and the SRAM power views of a whole sign-off run (POWER_SIGNOFF)
PLACED_POWER_ODB ?= $(FLOW_RESULTS)/4_cts.odb
PLACED_POWER_RUN ?= build/trial/cts_power_out
PLACED_POWER_OUT ?= build/placed_power
placed-power:
	mkdir -p $(PLACED_POWER_OUT)
	test -s $(PLACED_POWER_RUN)/activity/activity.tcl
	test $(words $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)) -eq 3
	ODB=$(PLACED_POWER_ODB) ACTIVITY=$(PLACED_POWER_RUN)/activity/activity.tcl PORTS=$(POWER_SIGNOFF)/power/ports.sdc \
	  MACRO_LIBS="$(wildcard $(POWER_SIGNOFF)/power/macro*.lib)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 OUT=$(PLACED_POWER_OUT)/instances.tsv \
	  openroad -no_init -exit -threads 2 scripts/placed_power.tcl | tee $(PLACED_POWER_OUT)/power.txt

# the revision with both ECOs: patched sources and their vectors
include eco/sources.mk

# functional ECOs on the routed base
include Makefile.eco
