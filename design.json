{
  "top": "voice_array",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ctrl_clk", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "voice_array_tb",
    "files": ["model/voice_array_model.sv", "tb/voice_array_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=host", "+test=loop", "+test=errors", "+test=mix",
                 "+test=bist", "+test=reset_alone", "+test=reset_both", "+test=reset_valid",
                 "+test=channels", "+test=test_mode"]
  },
  "spec": "doc/specification.rst",
  "model": "model/voice_array_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_voices_per_frame", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
