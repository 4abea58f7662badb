{
  "top": "argentite_chip",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/bin_accumulator.sv",
    "rtl/capture.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/envelope_delay.sv",
    "rtl/estimator.sv",
    "rtl/feedback_demod.sv",
    "rtl/image_filter.sv",
    "rtl/interpolator.sv",
    "rtl/link_rx.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/output_control.sv",
    "rtl/output_delay.sv",
    "rtl/phase_unwrap.sv",
    "rtl/polar_filter.sv",
    "rtl/precorrector.sv",
    "rtl/quadrature_mixer.sv",
    "rtl/rate_loop.sv",
    "rtl/rect_to_polar.sv",
    "rtl/reference_delay.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_synth.sv",
    "rtl/serial_arithmetic.sv",
    "rtl/sine_table.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/update_engine.sv",
    "rtl/argentite_core.sv",
    "rtl/argentite_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_dclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "bb_clk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "argentite_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/link_source.sv",
      "tb/pa_adc_model.sv",
      "tb/argentite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=500",
      "+test=exact +revision=500",
      "+test=capture +revision=500",
      "+test=update +revision=500",
      "+test=collisions +revision=500",
      "+test=bist +revision=500",
      "+test=mute_fault +revision=500",
      "+test=spi_edges +revision=500",
      "+test=link_reset +revision=500",
      "+test=fb_reset +revision=500",
      "+test=chip_reset +revision=500",
      "+test=rate_offset +revision=500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/argentite.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_baseband_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Untersuchungen zu Spezialhardware f\u00fcr ausgew\u00e4hlte Algorithmen der Bildverarbeitung, section 6"
    ]
  }
}
