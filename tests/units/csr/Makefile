# builds the unit bench of sd_csr, sd_sincos and sd_result under build/top/unit_csr and runs it
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top/unit_csr
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL := sd_pkg.sv sd_clock_gate.sv sd_clock_mux.sv sd_sync.sv sd_reset_sync.sv sd_sram_1p_256x32.sv \
       sd_csr_front.sv sd_csr_worst.sv sd_csr.sv sd_sincos.sv sd_result.sv
SOURCES := ../../models/sg13g2_slgcp_1.v ../../models/sg13g2_mux2_2.v $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addprefix $(ROOT)/rtl/,$(RTL)) csr_tb.sv
SEEDS := 1 2 3 4 5 6
RUNS := $(foreach seed,$(SEEDS),test=all+seed=$(seed)) test=test_mode+seed=7 test=test_mode+seed=8

.PHONY: run build
run: build
	@for run in $(RUNS); do \
	  args=$$(echo +$$run | sed 's/+/ +/g'); \
	  $(BUILD)/Vcsr_tb $$args > $(BUILD)/$$run.log 2>&1; \
	  last=$$(grep "^BENCH" $(BUILD)/$$run.log | tail -n 1); \
	  echo "$$run: $$last"; \
	  grep -E "^(register|lookups|clear|results)" $(BUILD)/$$run.log | sed 's/^/  /'; \
	  test "$$last" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(BUILD)/$$run.log || exit 1; \
	done

build:
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module csr_tb --Mdir $(BUILD) $(SOURCES) > $(BUILD).build.log 2>&1 || (tail -40 $(BUILD).build.log; exit 1)
