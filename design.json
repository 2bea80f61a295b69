{
  "top": "draytonite",
  "files": [
    "rtl/bit_synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/skid_buffer.v",
    "rtl/feature_memory.v",
    "rtl/model_memory.v",
    "rtl/handshake_crossing.v",
    "rtl/ring_node.v",
    "rtl/revision_code.v",
    "rtl/register_ring.v",
    "rtl/gaussian_lane.v",
    "rtl/feature_buffer.v",
    "rtl/model_loader.v",
    "rtl/viterbi.v",
    "rtl/word_sorter.v",
    "rtl/engine_control.v",
    "rtl/result_port.v",
    "rtl/draytonite.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "draytonite_tb",
    "files": [
      "model/draytonite_model.sv",
      "tb/draytonite_stimulus.sv",
      "tb/gating_monitor.sv",
      "tb/draytonite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=short",
      "+test=gating",
      "+test=ring",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/draytonite_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/draytonite.sdc"
    ]
  },
  "goal": {
    "figure": "bench_word_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
