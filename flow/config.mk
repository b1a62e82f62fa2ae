export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = senna_doa
export DESIGN_NICKNAME = senna_doa
export NUM_CORES = 8

include $(FLOW_SCRIPTS)/synthesis.mk
include $(FLOW_SCRIPTS)/physical.mk
