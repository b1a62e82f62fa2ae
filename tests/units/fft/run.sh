#!/bin/sh
# builds and runs the beam unit bench; reads rtl/ and the reference model, writes build/fft/
set -e
cd "$(dirname "$0")/../../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 tests/units/fft/make_vectors.py build/fft/vectors.hex
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
  --top-module fft_tb --Mdir build/fft/obj -o fft_tb \
  rtl/sd_pkg.sv rtl/sd_clock_gate.sv rtl/sd_sram_2p_256x32.sv \
  rtl/sd_fft_capture.sv rtl/sd_fft_butterfly.sv rtl/sd_fft_peak.sv rtl/sd_fft.sv rtl/sd_snapbuf.sv \
  tests/models/sg13g2_slgcp_1.v tests/units/fft/fft_tb.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > build/fft/build.log 2>&1 || { tail -40 build/fft/build.log; exit 1; }
status=0
for run in "+test=random +seed=1" "+test=random +seed=2" "+test=ring +seed=3" "+test=hold +seed=4" \
           "+test=burst +seed=7" "+test=clear +seed=5" "+test=clear +seed=6"; do
  echo "run $run"
  build/fft/obj/fft_tb $run +vectors=build/fft/vectors.hex > build/fft/run.log 2>&1 || true
  grep -v "^- " build/fft/run.log | tail -8
  if [ "$(grep -v '^- ' build/fft/run.log | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" build/fft/run.log; then
    status=1
  fi
done
exit $status
