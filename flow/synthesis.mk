# sources
export VERILOG_FILES ?= $(shell $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/design.json files)
export VERILOG_INCLUDE_DIRS ?= $(shell $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/design.json inc)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7300

# kit memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# corners: setup at slow, hold at fast
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# the divider is mapped at canonicalization, since the abc pass of generic synthesis turns its subtracts into
# ripple chains
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_divider.tcl

# Booth multipliers: without them Yosys builds array multipliers, and gather's derotator missed placed timing by
# 0.58 ns; with them the placed worst slack is -0.32 ns
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
