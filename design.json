{
  "top": "nufenen_pcg",
  "files": [
    "rtl/pcg_pkg.sv",
    "rtl/common/pcg_clock_gate.sv",
    "rtl/common/pcg_sync.sv",
    "rtl/common/pcg_reset_sync.sv",
    "rtl/common/pcg_sram_1p_256x32.sv",
    "rtl/common/pcg_sram_1p_256x64.sv",
    "rtl/common/pcg_sram_2p_256x32.sv",
    "rtl/lane/pcg_desc_queue.sv",
    "rtl/lane/pcg_step_issuer.sv",
    "rtl/lane/pcg_arx.sv",
    "rtl/lane/pcg_skip.sv",
    "rtl/lane/pcg_weight.sv",
    "rtl/lane/pcg_index_stage.sv",
    "rtl/lane/pcg_accumulate_pair.sv",
    "rtl/lane/pcg_accumulate.sv",
    "rtl/lane/pcg_lane_bist.sv",
    "rtl/lane/pcg_lane.sv",
    "rtl/top/pcg_reset_ctrl.sv",
    "rtl/top/pcg_spike_in.sv",
    "rtl/top/pcg_fetch.sv",
    "rtl/top/pcg_key_mix.sv",
    "rtl/top/pcg_desc_bus.sv",
    "rtl/top/pcg_reg_mgmt.sv",
    "rtl/top/pcg_reg_core.sv",
    "rtl/top/pcg_drain_front.sv",
    "rtl/top/pcg_bist_ctrl.sv",
    "rtl/top/nufenen_pcg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "mgmt_clk",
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
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nufenen_pcg_tb",
    "files": [
      "tb/pcg_model_pkg.sv",
      "tb/nufenen_pcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/skip_zero_keys.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazard",
      "+test=geometry",
      "+test=race",
      "+test=bist",
      "+test=core_reset",
      "+test=reset_request",
      "+test=mgmt_reset",
      "+test=regmap",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pcg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pcg_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nufenen_pcg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_synapses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}