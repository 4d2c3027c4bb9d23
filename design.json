{
  "top": "iosm",
  "files": [
    "rtl/iosm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x32.sv",
    "rtl/regfile_128x64.sv",
    "rtl/cdc_send.sv",
    "rtl/cdc_receive.sv",
    "rtl/csr.sv",
    "rtl/path_state.sv",
    "rtl/tsense_ctrl.sv",
    "rtl/sqe_ingress.sv",
    "rtl/parent_desc.sv",
    "rtl/release_ring.sv",
    "rtl/splitter.sv",
    "rtl/path_select.sv",
    "rtl/tag_pool.sv",
    "rtl/sub_table.sv",
    "rtl/sub_issue.sv",
    "rtl/parent_context.sv",
    "rtl/merger.sv",
    "rtl/retry_queue.sv",
    "rtl/parent_release.sv",
    "rtl/iosm.sv"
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
      "tb/ahb_master.sv",
      "tb/iosm_tb.sv"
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
    "config": "flow/config.mk",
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