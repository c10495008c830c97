{
  "top": "snipefly",
  "files": [
    "release/1.4/rtl/sf_sync.v",
    "release/1.4/rtl/sf_reset_sync.v",
    "release/1.4/rtl/sf_clock_gate.v",
    "release/1.4/rtl/sf_sram.v",
    "release/1.4/rtl/sf_feedthrough.v",
    "release/1.4/rtl/sf_reg_port.v",
    "release/1.4/rtl/sf_regs.v",
    "release/1.4/rtl/sf_raw_writer.v",
    "release/1.4/rtl/sf_coef_store.v",
    "release/1.4/rtl/sf_meas_buffer.v",
    "release/1.4/rtl/sf_crossbar.v",
    "release/1.4/rtl/sf_mac_group.v",
    "release/1.4/rtl/sf_delta.v",
    "release/1.4/rtl/sf_sequencer.v",
    "release/1.4/rtl/snipefly.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snipefly_tb",
    "files": [
      "build/release_1_2/tb/snipefly_tb_checks.sv",
      "build/release_1_2/tb/snipefly_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=panel",
      "+test=baseline",
      "+test=backpressure +seed=1",
      "+test=lossless",
      "+test=datapath",
      "+test=malformed",
      "+test=regs",
      "+test=resets,feedthrough",
      "+test=reset_sweep",
      "+test=aligned,meet,in_use",
      "+test=clip,done"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/snipefly_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
