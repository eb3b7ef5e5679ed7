{
  "top": "asrc_top",
  "files": [
    "build/eco/src/rtl/asrc_pkg.sv",
    "build/eco/src/rtl/asrc_sync.sv",
    "build/eco/src/rtl/asrc_reset_sync.sv",
    "build/eco/src/rtl/asrc_clock_gate.sv",
    "build/eco/src/rtl/asrc_fifo_ram.sv",
    "build/eco/src/rtl/asrc_coef_ram.sv",
    "build/eco/src/rtl/asrc_stream_reset.sv",
    "build/eco/src/rtl/asrc_fifo_write.sv",
    "build/eco/src/rtl/asrc_fifo_read.sv",
    "build/eco/src/rtl/asrc_phase.sv",
    "build/eco/src/rtl/asrc_delay_line.sv",
    "build/eco/src/rtl/asrc_coef_access.sv",
    "build/eco/src/rtl/asrc_multiply.sv",
    "build/eco/src/rtl/asrc_adder_tree.sv",
    "build/eco/src/rtl/asrc_interpolator.sv",
    "build/eco/src/rtl/asrc_round.sv",
    "build/eco/src/rtl/asrc_output_round.sv",
    "build/eco/src/rtl/asrc_stream.sv",
    "build/eco/src/rtl/asrc_strobe_gen.sv",
    "build/eco/src/rtl/asrc_timing_detector.sv",
    "build/eco/src/rtl/asrc_joint_estimator.sv",
    "build/eco/src/rtl/asrc_loop_filter.sv",
    "build/eco/src/rtl/asrc_fill_control.sv",
    "build/eco/src/rtl/asrc_lock_detector.sv",
    "build/eco/src/rtl/asrc_output_align.sv",
    "build/eco/src/rtl/asrc_reg_port.sv",
    "build/eco/src/rtl/asrc_regs.sv",
    "build/eco/src/rtl/asrc_stream_use.sv",
    "build/eco/src/rtl/asrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "adc_clk0",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "adc_clk1",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "adc_clk2",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "adc_clk3",
      "period_ns": 7.998,
      "target_ns": 7.998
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
      "build/eco/src/tb/asrc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
