{
  "top": "lpm_stage",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_ram_256x64.sv",
    "rtl/lpm_stage_arb.sv",
    "rtl/lpm_stage_walk.sv",
    "rtl/lpm_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_top_tb",
    "instance": "dut.u_stage0",
    "files": [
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
      "rtl/lpm_top.sv",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_stage/config.mk",
    "sdc": [
      "constraints/lpm_stage.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
