{
  "top": "brx_slice",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_rrc_pkg.sv",
    "rtl/fe_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/axi_lite_port.sv",
    "rtl/bin_select.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_scan_out_gate.sv",
    "rtl/brx_sram_1p_256x64.sv",
    "rtl/brx_sram_1p_64x64.sv",
    "rtl/brx_sram_2p_256x32.sv",
    "rtl/burst_scheduler.sv",
    "rtl/fe_context.sv",
    "rtl/fe_farrow.sv",
    "rtl/fe_nco.sv",
    "rtl/fe_rrc.sv",
    "rtl/fe_timing.sv",
    "rtl/chan_frontend.sv",
    "rtl/csr_regs.sv",
    "rtl/decision_packer.sv",
    "rtl/fft_real_split.sv",
    "rtl/fft_sdf_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft32_real.sv",
    "rtl/eq_cmul.sv",
    "rtl/qam_slicer.sv",
    "rtl/lms_equalizer.sv",
    "rtl/modem_tap_store.sv",
    "rtl/pfb_bank.sv",
    "rtl/sample_fifo.sv",
    "rtl/brx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_axi", "period_ns": 14.598, "target_ns": 14.598},
    {"port": "clk_adc", "period_ns": 9.765, "target_ns": 9.765},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false},
    {"port": "rst_adc_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "brx_slice_tb",
    "files": ["tb/brx_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_adc",
      "+test=axi_windows",
      "+test=grants",
      "+test=back_to_back",
      "+test=modulations",
      "+test=neighbours",
      "+test=impulse",
      "+test=mac_stall",
      "+test=silent_grant"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/brx_slice_func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
