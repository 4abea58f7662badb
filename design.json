{
  "top": "argentite_chip",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10, "target_ns": 10},
    {"port": "adc_dclk", "period_ns": 20, "target_ns": 20},
    {"port": "bb_clk", "period_ns": 40.69, "target_ns": 40.69},
    {"port": "spi_sclk", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "argentite_tb",
    "files": ["tb/spi_host.sv", "tb/link_source.sv", "tb/pa_adc_model.sv", "tb/argentite_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=exact", "+test=capture", "+test=update",
                 "+test=collisions", "+test=bist", "+test=mute_fault", "+test=spi_edges",
                 "+test=link_reset", "+test=fb_reset", "+test=chip_reset", "+test=rate_offset"]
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
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_baseband_ksps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Untersuchungen zu Spezialhardware für ausgewählte Algorithmen der Bildverarbeitung, section 6"]}
}
