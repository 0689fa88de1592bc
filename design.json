{
  "top": "huaraz_sch",
  "files": [
    "rtl/huaraz_pkg.sv",
    "rtl/huaraz_addr_gen.sv",
    "rtl/huaraz_chq.sv",
    "rtl/huaraz_chq_arbiter.sv",
    "rtl/huaraz_chq_open_row.sv",
    "rtl/huaraz_chq_output.sv",
    "rtl/huaraz_clock_gate.sv",
    "rtl/huaraz_clocking.sv",
    "rtl/huaraz_config.sv",
    "rtl/huaraz_egress.sv",
    "rtl/huaraz_ingress.sv",
    "rtl/huaraz_kernel.sv",
    "rtl/huaraz_north_ready.sv",
    "rtl/huaraz_ram_64x256.sv",
    "rtl/huaraz_ram_64x28.sv",
    "rtl/huaraz_rf_128x64.sv",
    "rtl/huaraz_rf_32x46.sv",
    "rtl/huaraz_rf_64x64.sv",
    "rtl/huaraz_sch.sv",
    "rtl/huaraz_stage.sv",
    "rtl/huaraz_sync.sv",
    "rtl/huaraz_throttle.sv",
    "rtl/huaraz_throttle_channel.sv",
    "rtl/huaraz_token_bucket.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "hclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huaraz_sch_tb",
    "files": [
      "tb/huaraz_tb_pkg.sv",
      "tb/host_model.sv",
      "tb/channel_model.sv",
      "tb/engine_model.sv",
      "tb/huaraz_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mreset",
      "+test=hreset",
      "+test=resets +seed=1",
      "+test=wake",
      "+test=rows",
      "+test=backpressure",
      "+test=throttle",
      "+test=filter",
      "+test=fields",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/huaraz_sch_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}