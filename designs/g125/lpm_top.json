{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_ahb.sv",
    "rtl/lpm_cdc_fifo.sv",
    "rtl/lpm_fe_arb.sv",
    "rtl/lpm_fe_fence.sv",
    "rtl/lpm_rf_64x64.sv",
    "rtl/lpm_fe_fifo.sv",
    "rtl/lpm_fe_port.sv",
    "rtl/lpm_fe_root.sv",
    "rtl/lpm_fe_side.sv",
    "rtl/lpm_fe.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_result.sv",
    "rtl/lpm_ram_256x64.sv",
    "rtl/lpm_stage_arb.sv",
    "rtl/lpm_stage_walk.sv",
    "rtl/lpm_stage.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "tb/lpm_ahb_master.sv",
      "tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hostroutes",
      "+test=sametable",
      "+test=contended",
      "+test=fence",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=edges",
      "+test=errors",
      "+test=solo",
      "+test=credits",
      "+test=ahb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "lpm_fe",
    "lpm_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
