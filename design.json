{
  "top": "jinju_hws",
  "files": [
    "rtl/hws_sync.v",
    "rtl/hws_reset_sync.v",
    "rtl/hws_edge_reset.v",
    "rtl/hws_clock_gate.v",
    "rtl/hws_sram_rf64x64.v",
    "rtl/hws_sram_rf128x64.v",
    "rtl/hws_sram_sp64x256.v",
    "rtl/hws_sram_sp256x64.v",
    "rtl/hws_doorbell.v",
    "rtl/hws_qsched.v",
    "rtl/hws_qctx.v",
    "rtl/hws_fetch.v",
    "rtl/hws_pktbuf.v",
    "rtl/hws_parser.v",
    "rtl/hws_dep.v",
    "rtl/hws_kdesc.v",
    "rtl/hws_grid.v",
    "rtl/hws_occ.v",
    "rtl/hws_disp.v",
    "rtl/hws_retire.v",
    "rtl/hws_cfg_ring.v",
    "rtl/hws_cfg_regs.v",
    "rtl/hws_mbist_engine.v",
    "rtl/hws_mbist.v",
    "rtl/jinju_hws.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jinju_hws_tb",
    "files": [
      "model/hws_model.sv",
      "tb/jinju_hws_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=fence +period_ns=1.000",
      "+test=resets +period_ns=0.997",
      "+test=errors +period_ns=1.000",
      "+test=events +period_ns=1.000",
      "+test=latency +period_ns=1.000",
      "+test=ring +period_ns=1.111",
      "+test=mbist +period_ns=1.000",
      "+test=mbist_fault +sram_fault=u_event_odd +period_ns=1.000",
      "+test=random +seed=1 +period_ns=0.997",
      "+test=random +seed=2 +period_ns=1.111",
      "+test=occupancy +period_ns=1.000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hws_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jinju_hws_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
