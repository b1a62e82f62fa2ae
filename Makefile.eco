# functional ECOs on the routed base: ECO 1 (step limit) on the base database, ECO 2 (convergence flag) on base
# plus ECO 1; each stage is an ORFS variant (eco1, then eco), and every target is restartable from its files

# inputs: the base's results, and the two revisions' sources (ECO 2's from eco-sources, eco/sources.mk)
ECO_BASE ?= $(FLOW_RESULTS)
ECO_RTL ?= rtl
ECO_WORK ?= $(FLOW_ROOT)/build/eco_flow
ECO_SOURCE_1 ?= $(ECO_WORK)/src_step_limit
ECO_FILES_1 ?= $(patsubst $(FLOW_ROOT)/%,$(ECO_SOURCE_1)/%,$(FLOW_RTL))
ECO_FILES_2 ?= $(addprefix $(FLOW_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/eco/design.json"))["files"]))'))
ECO_THREADS ?= 8

ECO_VARIANT_1 := eco1
ECO_VARIANT_2 := eco
ECO_RESULTS_1 := $(FLOW_WORK)/results/ihp-sg13g2/senna_doa/$(ECO_VARIANT_1)
ECO_RESULTS_2 := $(FLOW_WORK)/results/ihp-sg13g2/senna_doa/$(ECO_VARIANT_2)
ECO_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS)
ECO_LIBERTY := $(KIT_LIBERTY)
ECO_SIGNOFF ?= signoff/senna_doa_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/senna_doa_eco
ECO_STAGE_TCL := $(FLOW_ROOT)/eco/eco_stage.tcl
ECO_STAGE_FILES := $(ECO_STAGE_TCL) $(FLOW_ROOT)/eco/eco_size.tcl \
  $(addprefix $(FLOW_ROOT)/flow/,route_extract.tcl route_eco.tcl reroute_touched.tcl)

.PHONY: eco-sources-1 eco-synth eco-patch eco-route eco-disturbance eco-disturbance-bad eco-supply-grid \
  eco-supply-grid-bad eco-prove eco-prove-1 eco-prove-2 eco-signoff eco-slack

# ECO 1 alone: the step limit patch on a copy of the RTL, as eco/sources.mk applies it
eco-sources-1: $(ECO_SOURCE_1)/rtl/sd_newton.sv

$(filter-out $(ECO_SOURCE_1)/rtl/sd_newton.sv,$(filter $(ECO_SOURCE_1)/%,$(ECO_FILES_1))): | $(ECO_SOURCE_1)/rtl/sd_newton.sv ;

$(ECO_SOURCE_1)/rtl/sd_newton.sv: $(wildcard $(ECO_RTL)/*.sv) eco/step_limit.patch
	rm -rf $(ECO_SOURCE_1)
	mkdir -p $(ECO_SOURCE_1)
	cp -r $(ECO_RTL) $(ECO_SOURCE_1)/rtl
	patch -p1 -d $(ECO_SOURCE_1) --forward --batch --fuzz=0 --no-backup-if-mismatch < eco/step_limit.patch

# ECO 2's sources: both patches on a fresh copy (eco/sources.mk)
$(filter $(FLOW_ROOT)/$(ECO_SRC)/%,$(ECO_FILES_2)) &: $(wildcard $(ECO_RTL)/*.sv tb/*.sv) $(ECO_PATCHES) eco/design.json
	$(MAKE) eco-sources

# synthesis of each revision with the base's settings (flow/synthesis.mk), as its variant's 1_2_yosys.v
eco-synth: $(ECO_RESULTS_1)/1_2_yosys.v $(ECO_RESULTS_2)/1_2_yosys.v

$(ECO_RESULTS_1)/1_2_yosys.v: $(ECO_FILES_1) $(SYNTH_CONFIG)
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT_1) VERILOG_FILES="$(ECO_FILES_1)" do-yosys-canonicalize do-yosys

$(ECO_RESULTS_2)/1_2_yosys.v: $(ECO_FILES_2) $(SYNTH_CONFIG)
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT_2) VERILOG_FILES="$(ECO_FILES_2)" do-yosys-canonicalize do-yosys

# patches: ECO 1 against the base's synthesized netlist, ECO 2 against the final netlist of base plus ECO 1
# Against a final netlist, whose multipliers the flow's repair has restructured, a z3 query gets 600 s: with the
# default 20 s, 8 to 10 of the butterfly's product bits stayed undecided (ECO 1 and ECO 2 on P28), and ECO 2's
# patch rebuilt them.
ECO_FINAL_TIMEOUT := 600
eco-patch: $(ECO_WORK)/eco1.json $(ECO_WORK)/eco2.json

$(ECO_WORK)/eco1.json: $(ECO_BASE)/1_2_yosys.v $(ECO_RESULTS_1)/1_2_yosys.v eco/derive_patch.py
	mkdir -p $(ECO_WORK)
	$(FLOW_PYTHON) eco/derive_patch.py --reference $(ECO_BASE)/1_2_yosys.v --revised $(ECO_RESULTS_1)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --prefix eco1 --patch $@.tmp --summary $(ECO_WORK)/eco1.txt
	mv $@.tmp $@

$(ECO_WORK)/eco2.json: $(ECO_RESULTS_1)/6_final.v $(ECO_RESULTS_2)/1_2_yosys.v eco/derive_patch.py
	mkdir -p $(ECO_WORK)
	$(FLOW_PYTHON) eco/derive_patch.py --reference $(ECO_RESULTS_1)/6_final.v --revised $(ECO_RESULTS_2)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --prefix eco2 --timeout $(ECO_FINAL_TIMEOUT) --patch $@.tmp \
	  --summary $(ECO_WORK)/eco2.txt
	mv $@.tmp $@

# the stage on its start database, two passes of the flow's route ECO on the stage's own cells (extracted
# parasitics, flow/route_eco.tcl), then the flow's own finish (final report, extraction, 6_final.*) and GDS
# $(1) variant, $(2) its results, $(3) start results, $(4) patch
ECO_SIZE_PASS = EXTRACT_ODB=$(3) EXTRACT_STEM=$(4) EXTRACT_SDC=5_route.sdc \
	  $(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract && \
	ROUTE_ECO_FROM=$(3) ROUTE_ECO_STEM=$(4) ROUTE_ECO_SDC=5_route.sdc ROUTE_ECO_CELLS=$(2)/eco_cells.txt \
	  $(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_eco.tcl RUN_LOG_NAME_STEM=$(4)

define ECO_ROUTE
	mkdir -p $(2)
	ln -sf $(3)/6_final.odb $(2)/5_0_eco_start.odb
	ln -sf $(3)/6_final.sdc $(2)/5_0_eco_start.sdc
	ECO_PATCH=$(4) ECO_SCAN_CHAINS=$(3)/scan_chains.txt ECO_SCAN_CHAINS_OUT=$(2)/scan_chains.txt \
	  ECO_CELLS=$(2)/eco_cells.txt \
	  $(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_STAGE_TCL) RUN_LOG_NAME_STEM=5_eco_stage
	cp $(3)/6_final.sdc $(2)/5_route.sdc
	$(call ECO_SIZE_PASS,$(1),$(2),5_route.odb,5_5_route_eco_1)
	$(call ECO_SIZE_PASS,$(1),$(2),5_5_route_eco_1.odb,5_5_route_eco_2)
	cp $(2)/5_5_route_eco_2.odb $(2)/5_route.odb
	$(ECO_ORFS) FLOW_VARIANT=$(1) do-finish
endef

eco-route: $(ECO_RESULTS_2)/6_final.gds

$(ECO_RESULTS_1)/6_final.odb $(ECO_RESULTS_1)/6_final.v &: $(ECO_WORK)/eco1.json $(ECO_BASE)/6_final.odb $(ECO_STAGE_FILES)
	$(call ECO_ROUTE,$(ECO_VARIANT_1),$(ECO_RESULTS_1),$(ECO_BASE),$(ECO_WORK)/eco1.json)

$(ECO_RESULTS_2)/6_final.odb: $(ECO_WORK)/eco2.json $(ECO_RESULTS_1)/6_final.odb $(ECO_STAGE_FILES)
	$(call ECO_ROUTE,$(ECO_VARIANT_2),$(ECO_RESULTS_2),$(ECO_RESULTS_1),$(ECO_WORK)/eco2.json)

$(ECO_RESULTS_2)/6_final.gds: $(ECO_RESULTS_2)/6_final.odb
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT_2) do-gds

# instances added, moved, resized or removed by each ECO, against its start database; at most 1% each
ECO_LIST = LIST_ODB=$(1) LIST_OUT=$(2) openroad -no_init -exit $(FLOW_ROOT)/eco/instance_list.tcl
ECO_DISTURBANCE = $(FLOW_PYTHON) scripts/eco_disturbance.py

eco-disturbance: $(ECO_RESULTS_1)/6_final.odb $(ECO_RESULTS_2)/6_final.odb
	mkdir -p $(ECO_WORK)
	$(call ECO_LIST,$(ECO_BASE)/6_final.odb,$(ECO_WORK)/instances_base.txt)
	$(call ECO_LIST,$(ECO_RESULTS_1)/6_final.odb,$(ECO_WORK)/instances_eco1.txt)
	$(call ECO_LIST,$(ECO_RESULTS_2)/6_final.odb,$(ECO_WORK)/instances_eco2.txt)
	status=0; \
	$(ECO_DISTURBANCE) --label "ECO 1" --start $(ECO_WORK)/instances_base.txt --result $(ECO_WORK)/instances_eco1.txt \
	  || status=1; \
	$(ECO_DISTURBANCE) --label "ECO 2" --start $(ECO_WORK)/instances_eco1.txt --result $(ECO_WORK)/instances_eco2.txt \
	  || status=1; \
	exit $$status

# a copy of ECO 1's list with every 50th instance moved by one site (2%) must fail the check itself (exit 1)
eco-disturbance-bad:
	test -s $(ECO_WORK)/instances_eco1.txt || { echo "eco-disturbance-bad: run eco-disturbance first"; exit 1; }
	awk 'NR % 50 == 0 { $$3 += 480 } { print }' $(ECO_WORK)/instances_eco1.txt > $(ECO_WORK)/instances_moved.txt
	$(ECO_DISTURBANCE) --label "moved copy" --start $(ECO_WORK)/instances_base.txt \
	  --result $(ECO_WORK)/instances_moved.txt | tee $(ECO_WORK)/disturbance_bad.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || ! grep -qx 'eco_disturbance: FAIL' $(ECO_WORK)/disturbance_bad.log; then \
	  echo "eco-disturbance-bad: the moved copy was not rejected (exit $$status)"; exit 1; fi
	@echo "eco-disturbance-bad: the moved copy failed the check"

# the supply grid, which sign-off's frozen check holds on TopMetal1 only: every special wire and via of the supply
# nets on every layer, and the supply pins, of ECO 1 and of the revision against the base; any shape added,
# removed, moved or resized fails
GRID_LIST = GRID_ODB=$(1) GRID_OUT=$(2) $(3) openroad -no_init -exit $(FLOW_ROOT)/scripts/supply_grid_list.tcl
GRID_CHECK = $(FLOW_PYTHON) scripts/supply_grid_check.py

eco-supply-grid: $(ECO_RESULTS_1)/6_final.odb $(ECO_RESULTS_2)/6_final.odb
	mkdir -p $(ECO_WORK)
	$(call GRID_LIST,$(ECO_BASE)/6_final.odb,$(ECO_WORK)/grid_base.txt)
	$(call GRID_LIST,$(ECO_RESULTS_1)/6_final.odb,$(ECO_WORK)/grid_eco1.txt)
	$(call GRID_LIST,$(ECO_RESULTS_2)/6_final.odb,$(ECO_WORK)/grid_eco2.txt)
	status=0; \
	$(GRID_CHECK) --label "ECO 1" --start $(ECO_WORK)/grid_base.txt --result $(ECO_WORK)/grid_eco1.txt || status=1; \
	$(GRID_CHECK) --label "ECO revision" --start $(ECO_WORK)/grid_base.txt --result $(ECO_WORK)/grid_eco2.txt \
	  || status=1; \
	exit $$status

# the base with one TopMetal1 strap moved and one via removed must fail the check itself (exit 1)
eco-supply-grid-bad:
	test -s $(ECO_WORK)/grid_base.txt || { echo "eco-supply-grid-bad: run eco-supply-grid first"; exit 1; }
	$(call GRID_LIST,$(ECO_BASE)/6_final.odb,$(ECO_WORK)/grid_damaged.txt,GRID_DAMAGE=1)
	$(GRID_CHECK) --label "damaged copy" --start $(ECO_WORK)/grid_base.txt --result $(ECO_WORK)/grid_damaged.txt \
	  | tee $(ECO_WORK)/grid_bad.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || ! grep -qx 'supply_grid_check: FAIL' $(ECO_WORK)/grid_bad.log; then \
	  echo "eco-supply-grid-bad: the damaged copy was not rejected (exit $$status)"; exit 1; fi
	@echo "eco-supply-grid-bad: the damaged copy failed the check"

# setup slack of the update path at slow, on the extracted parasitics of the base and of each revision
# $(1) name, $(2) results, $(3) constraints beside the functional mode's
# The flow's own 6_final.spef read ECO 1's update path 0.3 ns better than sign-off (P28), so the path is timed on
# the extraction with sign-off's conventions that flow/final_timing.tcl writes beside it.
ECO_SLACK = $(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_timing.tcl \
  RUN_LOG_NAME_STEM=6_final_timing && \
  SLACK_ODB=$(2)/6_final.odb SLACK_SPEF=$(2)/6_final_slow.spef SLACK_SDC="$(FLOW_ROOT)/constraints/func.sdc $(3)" \
  SLACK_OUT=$(ECO_WORK)/update_path_slack_$(1).txt \
  $(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT_2) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/eco/update_path_slack.tcl \
  RUN_LOG_NAME_STEM=update_path_slack_$(1)

eco-slack: $(ECO_RESULTS_1)/6_final.odb $(ECO_RESULTS_2)/6_final.odb
	mkdir -p $(ECO_WORK)
	$(call ECO_SLACK,base,$(ECO_BASE))
	$(call ECO_SLACK,eco1,$(ECO_RESULTS_1))
	$(call ECO_SLACK,eco,$(ECO_RESULTS_2),$(FLOW_ROOT)/eco/update_path.sdc)

# each revision's final netlist against its synthesized netlist, register by register: no compared point may
# change (register copies that the stage adds are taken as their originals)
# $(1) name, $(2) results
ECO_PROVE = $(FLOW_PYTHON) eco/derive_patch.py --reference $(2)/6_final.v --revised $(2)/1_2_yosys.v \
  --liberty $(ECO_LIBERTY) --prefix $(1)_check --timeout $(ECO_FINAL_TIMEOUT) --patch $(ECO_WORK)/$(1)_check.json \
  --summary $(ECO_WORK)/$(1)_check.txt \
  && grep -q '^derive_patch: 0 compared points changed' $(ECO_WORK)/$(1)_check.txt

eco-prove: eco-prove-1 eco-prove-2

eco-prove-1: $(ECO_RESULTS_1)/6_final.odb
	mkdir -p $(ECO_WORK)
	$(call ECO_PROVE,eco1,$(ECO_RESULTS_1))

eco-prove-2: $(ECO_RESULTS_2)/6_final.odb
	mkdir -p $(ECO_WORK)
	$(call ECO_PROVE,eco2,$(ECO_RESULTS_2))

SIGNOFF_JOBS ?= 4
eco-signoff: $(ECO_RESULTS_2)/6_final.gds
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)
