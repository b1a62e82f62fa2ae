# builds the refiner unit bench for one and two rotator lanes and the divider bench under build/newton, and runs them
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/newton
VECTORS := $(BUILD)/vectors
RTL := sd_pkg.sv sd_clock_gate.sv sd_newton_bitlen.sv sd_newton_interp.sv sd_newton_booth.sv sd_newton_multiply.sv \
       sd_newton_accumulate.sv sd_newton_scale.sv sd_newton_combine.sv sd_divider_align.sv sd_divider.sv \
       sd_newton_step.sv sd_newton_power.sv sd_newton_estimate.sv sd_newton.sv
SOURCES := $(ROOT)/tests/models/sg13g2_slgcp_1.v $(addprefix $(ROOT)/rtl/,$(RTL)) newton_tb.sv
LANES := 1 2
SEEDS := 1 2

.PHONY: run build vectors
run: build
	@for lanes in $(LANES); do for seed in $(SEEDS); do \
	  log=$(BUILD)/lanes$$lanes.seed$$seed.log; \
	  $(BUILD)/lanes$$lanes/Vnewton_tb +vectors=$(VECTORS)/lanes$$lanes.hex +tables=$(VECTORS)/tables.hex \
	    +seed=$$seed > $$log 2>&1; \
	  last=$$(grep "^BENCH" $$log | tail -n 1); \
	  echo "lanes $$lanes seed $$seed: $$last"; \
	  grep -E "^(compared|takes|lookups|iteration)" $$log | sed 's/^/  /'; \
	  test "$$last" = "BENCH PASS" && ! grep -q "BENCH FAIL" $$log || exit 1; \
	done; done
	@log=$(BUILD)/divider.log; \
	$(BUILD)/divider/Vdivider_tb +seed=1 > $$log 2>&1; \
	last=$$(grep "^BENCH" $$log | tail -n 1); \
	echo "divider: $$last"; \
	grep -E "^compared" $$log | sed 's/^/  /'; \
	test "$$last" = "BENCH PASS" && ! grep -q "BENCH FAIL" $$log

vectors:
	mkdir -p $(VECTORS)
	python3 newton_vectors.py $(VECTORS)

build: vectors
	@for lanes in $(LANES); do \
	  mkdir -p $(BUILD)/lanes$$lanes; \
	  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    -GROT_LANES=$$lanes --top-module newton_tb --Mdir $(BUILD)/lanes$$lanes $(SOURCES) \
	    > $(BUILD)/lanes$$lanes.build.log 2>&1 || (tail -40 $(BUILD)/lanes$$lanes.build.log; exit 1); \
	done
	@mkdir -p $(BUILD)/divider
	@verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module divider_tb --Mdir $(BUILD)/divider $(ROOT)/tests/models/sg13g2_slgcp_1.v $(ROOT)/rtl/sd_clock_gate.sv \
	  $(ROOT)/rtl/sd_divider_align.sv $(ROOT)/rtl/sd_divider.sv divider_tb.sv \
	  > $(BUILD)/divider.build.log 2>&1 || (tail -40 $(BUILD)/divider.build.log; exit 1)
