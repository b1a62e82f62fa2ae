{
  "top": "senna_doa",
  "files": [
    "rtl/sd_pkg.sv",
    "rtl/sd_clock_gate.sv",
    "rtl/sd_clock_mux.sv",
    "rtl/sd_csr.sv",
    "rtl/sd_csr_front.sv",
    "rtl/sd_csr_worst.sv",
    "rtl/sd_desc_ring.sv",
    "rtl/sd_divider.sv",
    "rtl/sd_divider_align.sv",
    "rtl/sd_fft.sv",
    "rtl/sd_fft_butterfly.sv",
    "rtl/sd_fft_capture.sv",
    "rtl/sd_fft_peak.sv",
    "rtl/sd_gather.sv",
    "rtl/sd_ingest.sv",
    "rtl/sd_newton.sv",
    "rtl/sd_newton_accumulate.sv",
    "rtl/sd_newton_bitlen.sv",
    "rtl/sd_newton_booth.sv",
    "rtl/sd_newton_combine.sv",
    "rtl/sd_newton_estimate.sv",
    "rtl/sd_newton_interp.sv",
    "rtl/sd_newton_multiply.sv",
    "rtl/sd_newton_power.sv",
    "rtl/sd_newton_scale.sv",
    "rtl/sd_newton_step.sv",
    "rtl/sd_reset_release.sv",
    "rtl/sd_reset_sync.sv",
    "rtl/sd_result.sv",
    "rtl/sd_sincos.sv",
    "rtl/sd_snapbuf.sv",
    "rtl/sd_sram_1p_256x32.sv",
    "rtl/sd_sram_1p_256x64.sv",
    "rtl/sd_sram_2p_256x32.sv",
    "rtl/sd_store.sv",
    "rtl/sd_store_pair.sv",
    "rtl/sd_sync.sv",
    "rtl/senna_doa.sv"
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
      "tb/senna_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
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
      "+test=registers +seed=9"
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
