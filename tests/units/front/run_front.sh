#!/bin/sh
# builds the front-end unit bench into build/front/ and runs each test; vectors come from the reference model
set -e
cd "$(dirname "$0")/../../.."
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=build/front
TESTS=${TESTS:-"framing full burst random"}
SEED=${SEED:-1}

for test in $TESTS; do
  python3 tests/units/front/front_vectors.py "$test" "$SEED"
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module tb_front -Mdir $OUT/obj -o tb_front \
  rtl/sd_pkg.sv rtl/sd_clock_gate.sv rtl/sd_sram_1p_256x64.sv \
  rtl/sd_ingest.sv rtl/sd_desc_ring.sv rtl/sd_store_pair.sv rtl/sd_store.sv rtl/sd_gather.sv \
  tests/models/sg13g2_slgcp_1.v \
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/units/front/tb_front.sv > $OUT/build.log 2>&1 || { tail -40 $OUT/build.log; exit 1; }

status=0
for test in $TESTS; do
  $OUT/obj/tb_front +test=$test +seed=$SEED > $OUT/$test.log 2>&1 || true
  grep -v "^- " $OUT/$test.log
  grep -v "^- " $OUT/$test.log | tail -n 1 | grep -q "^BENCH PASS$" || status=1
done
exit $status
