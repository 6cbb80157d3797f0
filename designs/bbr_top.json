{
  "top": "bbr_top",
  "files": [
    "rtl/bbr_apb_regs.sv",
    "rtl/bbr_band.sv",
    "rtl/bbr_bank_port.sv",
    "rtl/bbr_bist_sched.sv",
    "rtl/bbr_cdc_handshake.sv",
    "rtl/bbr_clock_gate.sv",
    "rtl/bbr_clock_mux.sv",
    "rtl/bbr_coef_rom.sv",
    "rtl/bbr_cordic_rot.sv",
    "rtl/bbr_cordic_vec.sv",
    "rtl/bbr_core_regs.sv",
    "rtl/bbr_corr.sv",
    "rtl/bbr_corr_bfly.sv",
    "rtl/bbr_corr_capture.sv",
    "rtl/bbr_corr_ctrl.sv",
    "rtl/bbr_corr_fit.sv",
    "rtl/bbr_corr_norm.sv",
    "rtl/bbr_corr_peak.sv",
    "rtl/bbr_corr_seq.sv",
    "rtl/bbr_divider.sv",
    "rtl/bbr_hfilt.sv",
    "rtl/bbr_in_pack.sv",
    "rtl/bbr_mbist.sv",
    "rtl/bbr_model.sv",
    "rtl/bbr_out.sv",
    "rtl/bbr_reset_sync.sv",
    "rtl/bbr_slice.sv",
    "rtl/bbr_sram_1p.sv",
    "rtl/bbr_sram_2p.sv",
    "rtl/bbr_strip_ctrl.sv",
    "rtl/bbr_sync2.sv",
    "rtl/bbr_tap.sv",
    "rtl/bbr_twiddle_rom.sv",
    "rtl/bbr_vfilt.sv",
    "rtl/bbr_warp.sv",
    "rtl/bbr_window.sv",
    "rtl/bbr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbr_top_tb",
    "files": [
      "tb/bbr_tb_pkg.sv",
      "tb/bbr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=converge",
      "+test=vstep",
      "+test=reject",
      "+test=skew",
      "+test=skew_borders",
      "+test=second_change",
      "+test=late_lead",
      "+test=bist +sram_fault_band=2 +sram_fault_bank=1 +sram_fault_address=300 +sram_fault_bit=17 +sram_fault_march=4",
      "+test=reset +verilator+rand+reset+2",
      "+test=crossing +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bbr_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbr_top/config.mk",
    "sdc": [
      "constraints/bbr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
