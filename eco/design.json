{
  "top": "senna_doa",
  "files": [
    "build/eco/src/rtl/sd_pkg.sv",
    "build/eco/src/rtl/sd_clock_gate.sv",
    "build/eco/src/rtl/sd_clock_mux.sv",
    "build/eco/src/rtl/sd_csr.sv",
    "build/eco/src/rtl/sd_csr_front.sv",
    "build/eco/src/rtl/sd_csr_worst.sv",
    "build/eco/src/rtl/sd_desc_ring.sv",
    "build/eco/src/rtl/sd_divider.sv",
    "build/eco/src/rtl/sd_divider_align.sv",
    "build/eco/src/rtl/sd_fft.sv",
    "build/eco/src/rtl/sd_fft_butterfly.sv",
    "build/eco/src/rtl/sd_fft_capture.sv",
    "build/eco/src/rtl/sd_fft_peak.sv",
    "build/eco/src/rtl/sd_gather.sv",
    "build/eco/src/rtl/sd_ingest.sv",
    "build/eco/src/rtl/sd_newton.sv",
    "build/eco/src/rtl/sd_newton_accumulate.sv",
    "build/eco/src/rtl/sd_newton_bitlen.sv",
    "build/eco/src/rtl/sd_newton_booth.sv",
    "build/eco/src/rtl/sd_newton_combine.sv",
    "build/eco/src/rtl/sd_newton_estimate.sv",
    "build/eco/src/rtl/sd_newton_interp.sv",
    "build/eco/src/rtl/sd_newton_multiply.sv",
    "build/eco/src/rtl/sd_newton_power.sv",
    "build/eco/src/rtl/sd_newton_scale.sv",
    "build/eco/src/rtl/sd_newton_step.sv",
    "build/eco/src/rtl/sd_reset_release.sv",
    "build/eco/src/rtl/sd_reset_sync.sv",
    "build/eco/src/rtl/sd_result.sv",
    "build/eco/src/rtl/sd_sincos.sv",
    "build/eco/src/rtl/sd_snapbuf.sv",
    "build/eco/src/rtl/sd_sram_1p_256x32.sv",
    "build/eco/src/rtl/sd_sram_1p_256x64.sv",
    "build/eco/src/rtl/sd_sram_2p_256x32.sv",
    "build/eco/src/rtl/sd_store.sv",
    "build/eco/src/rtl/sd_store_pair.sv",
    "build/eco/src/rtl/sd_sync.sv",
    "build/eco/src/rtl/senna_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_csr",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "senna_doa_tb",
    "files": [
      "build/eco/src/tb/senna_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=burst +seed=4",
      "+test=framing +seed=5",
      "+test=reset +seed=6",
      "+test=clear +seed=7",
      "+test=edges +seed=8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers +seed=9",
      "+test=limits +seed=10",
      "+test=convergence +seed=11"
    ]
  },
  "spec": "spec/senna_doa.rst",
  "model": "model/senna_doa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
