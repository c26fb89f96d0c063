{
  "top": "dcc",
  "files": [
    "build/eco2/src/rtl/dcc_pkg.sv",
    "build/eco2/src/rtl/dcc_clock_gate.sv",
    "build/eco2/src/rtl/dcc_clock_mux.sv",
    "build/eco2/src/rtl/dcc_sync.sv",
    "build/eco2/src/rtl/dcc_reset_sync.sv",
    "build/eco2/src/rtl/dcc_sram_64x256.sv",
    "build/eco2/src/rtl/dcc_sram_128x64.sv",
    "build/eco2/src/rtl/dcc_sram_256x64.sv",
    "build/eco2/src/rtl/dcc_ecc_enc.sv",
    "build/eco2/src/rtl/dcc_ecc_dec.sv",
    "build/eco2/src/rtl/dcc_regs.sv",
    "build/eco2/src/rtl/dcc_ingress.sv",
    "build/eco2/src/rtl/dcc_tracker.sv",
    "build/eco2/src/rtl/dcc_dram_cmd.sv",
    "build/eco2/src/rtl/dcc_lookup.sv",
    "build/eco2/src/rtl/dcc_mshr.sv",
    "build/eco2/src/rtl/dcc_victim.sv",
    "build/eco2/src/rtl/dcc_fill.sv",
    "build/eco2/src/rtl/dcc_wr_path.sv",
    "build/eco2/src/rtl/dcc_rsp_merge.sv",
    "build/eco2/src/rtl/dcc.sv"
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
      "build/eco2/src/rtl/macros/fakeram7_64x256.sv",
      "build/eco2/src/rtl/macros/fakeram7_128x64.sv",
      "build/eco2/src/rtl/macros/fakeram_256x64.sv",
      "build/eco2/src/tb/dcc_tb_pkg.sv",
      "build/eco2/src/tb/dcc_ref_model.sv",
      "build/eco2/src/tb/dcc_tb_host.sv",
      "build/eco2/src/tb/dcc_tb_dram.sv",
      "build/eco2/src/tb/dcc_tb_media.sv",
      "build/eco2/src/tb/dcc_tb_ahb.sv",
      "build/eco2/src/tb/dcc_tb.sv"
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
      "+test=other_index",
      "+test=write_burst",
      "+test=park"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/dcc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/eco1_ports.sdc"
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
