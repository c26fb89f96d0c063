{
  "top": "dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_clock_mux.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_sram_64x256.sv",
    "rtl/dcc_sram_128x64.sv",
    "rtl/dcc_sram_256x64.sv",
    "rtl/dcc_ecc_enc.sv",
    "rtl/dcc_ecc_dec.sv",
    "rtl/dcc_regs.sv",
    "rtl/dcc_ingress.sv",
    "rtl/dcc_tracker.sv",
    "rtl/dcc_dram_cmd.sv",
    "rtl/dcc_lookup.sv",
    "rtl/dcc_mshr.sv",
    "rtl/dcc_victim.sv",
    "rtl/dcc_fill.sv",
    "rtl/dcc_wr_path.sv",
    "rtl/dcc_rsp_merge.sv",
    "rtl/dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcc_tb",
    "files": [
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeram7_128x64.sv",
      "rtl/macros/fakeram_256x64.sv",
      "tb/dcc_tb_pkg.sv",
      "tb/dcc_ref_model.sv",
      "tb/dcc_tb_host.sv",
      "tb/dcc_tb_dram.sv",
      "tb/dcc_tb_media.sv",
      "tb/dcc_tb_ahb.sv",
      "tb/dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_line",
      "+test=retry_order",
      "+test=miss_storm",
      "+test=resets",
      "+test=errors",
      "+test=ahb",
      "+test=latency",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=workload +seed=7",
      "+test=stress +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
