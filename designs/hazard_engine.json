{
  "top": "hazard_engine",
  "files": [
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/strip/strip_control.sv",
    "rtl/strip/line_buffer.sv",
    "rtl/strip/column_sums.sv",
    "rtl/strip/window_sums.sv",
    "rtl/strip/plane_fit.sv",
    "rtl/strip/roughness_filter.sv",
    "rtl/strip/hazard_score.sv",
    "rtl/strip/minimum_filter.sv",
    "rtl/strip/site_list.sv",
    "rtl/strip/memory_bist.sv",
    "rtl/strip/hazard_strip.sv",
    "rtl/top/stream_input.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/lane_pipeline.sv",
    "rtl/top/site_merge.sv",
    "rtl/top/output_framer.sv",
    "rtl/top/bist_collect.sv",
    "rtl/top/hazard_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.47, "target_ns": 8.47}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hazard_engine_tb",
    "files": ["tb/hazard_engine_tb.sv"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+case=workload", "+case=partial_delay,height", "+case=plateau,list_places", "+case=settings", "+case=errors",
                 "+case=reset", "+case=bist,bist_pulse,bist_regrant", "+case=list_limits,empty_list",
                 "+case=superseded,site_revival,plateau_revival", "+case=site_rules"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hazard_model.py",
  "macros": ["hazard_strip", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hazard_engine/config.mk", "sdc": ["flow/constraints/hazard_engine.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
