{
  "top": "asrc_top",
  "files": [
    "rtl/asrc_pkg.sv",
    "rtl/asrc_sync.sv",
    "rtl/asrc_reset_sync.sv",
    "rtl/asrc_clock_gate.sv",
    "rtl/asrc_fifo_ram.sv",
    "rtl/asrc_coef_ram.sv",
    "rtl/asrc_stream_reset.sv",
    "rtl/asrc_fifo_write.sv",
    "rtl/asrc_fifo_read.sv",
    "rtl/asrc_phase.sv",
    "rtl/asrc_delay_line.sv",
    "rtl/asrc_coef_access.sv",
    "rtl/asrc_multiply.sv",
    "rtl/asrc_adder_tree.sv",
    "rtl/asrc_interpolator.sv",
    "rtl/asrc_round.sv",
    "rtl/asrc_output_round.sv",
    "rtl/asrc_stream.sv",
    "rtl/asrc_strobe_gen.sv",
    "rtl/asrc_timing_detector.sv",
    "rtl/asrc_joint_estimator.sv",
    "rtl/asrc_loop_filter.sv",
    "rtl/asrc_fill_control.sv",
    "rtl/asrc_lock_detector.sv",
    "rtl/asrc_output_align.sv",
    "rtl/asrc_reg_port.sv",
    "rtl/asrc_regs.sv",
    "rtl/asrc_stream_use.sv",
    "rtl/asrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.611,
      "target_ns": 6.611
    },
    {
      "port": "adc_clk0",
      "period_ns": 7.271,
      "target_ns": 7.271
    },
    {
      "port": "adc_clk1",
      "period_ns": 7.271,
      "target_ns": 7.271
    },
    {
      "port": "adc_clk2",
      "period_ns": 7.271,
      "target_ns": 7.271
    },
    {
      "port": "adc_clk3",
      "period_ns": 7.271,
      "target_ns": 7.271
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asrc_tb",
    "files": [
      "tb/asrc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/coefficients.hex",
      "tests/cases/phase_table.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=reset_stream",
      "+test=reset_core",
      "+test=handshake",
      "+test=coefficients",
      "+test=slips",
      "+test=align",
      "+test=align +gap=4",
      "+test=datapath",
      "+test=short_resets",
      "+test=clamps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "asrc_stream"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/asrc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
