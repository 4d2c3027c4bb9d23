{
  "top": "iosm",
  "files": [
    "build/eco1/src/rtl/iosm_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_ctrl.sv",
    "build/eco1/src/rtl/ram_256x64.sv",
    "build/eco1/src/rtl/ram_256x128.sv",
    "build/eco1/src/rtl/ram_256x32.sv",
    "build/eco1/src/rtl/regfile_128x64.sv",
    "build/eco1/src/rtl/cdc_send.sv",
    "build/eco1/src/rtl/cdc_receive.sv",
    "build/eco1/src/rtl/csr.sv",
    "build/eco1/src/rtl/path_state.sv",
    "build/eco1/src/rtl/tsense_ctrl.sv",
    "build/eco1/src/rtl/sqe_ingress.sv",
    "build/eco1/src/rtl/parent_desc.sv",
    "build/eco1/src/rtl/release_ring.sv",
    "build/eco1/src/rtl/splitter.sv",
    "build/eco1/src/rtl/path_select.sv",
    "build/eco1/src/rtl/tag_pool.sv",
    "build/eco1/src/rtl/sub_table.sv",
    "build/eco1/src/rtl/sub_issue.sv",
    "build/eco1/src/rtl/parent_context.sv",
    "build/eco1/src/rtl/merger.sv",
    "build/eco1/src/rtl/retry_queue.sv",
    "build/eco1/src/rtl/parent_release.sv",
    "build/eco1/src/rtl/iosm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iosm_tb",
    "files": [
      "build/eco1/src/tb/ahb_master.sv",
      "build/eco1/src/tb/iosm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=failover",
      "+test=overflow",
      "+test=errors",
      "+test=credits",
      "+test=config +tsense_code=600 +tsense_period=8",
      "+test=reset_core",
      "+test=reset_fabric_ref +tsense_code=700 +tsense_period=8",
      "+test=reset_sweep +tsense_code=300 +tsense_period=8",
      "+test=soak +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iosm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/r12/config.mk",
    "sdc": [
      "constraints/iosm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
