{
  "top": "wcb",
  "files": [
    "build/wcb_m512/src/rtl/wcb_sync.sv",
    "build/wcb_m512/src/rtl/wcb_reset_sync.sv",
    "build/wcb_m512/src/rtl/wcb_clock_gate.sv",
    "build/wcb_m512/src/rtl/wcb_sram_2p.sv",
    "build/wcb_m512/src/rtl/wcb_regs_counter.sv",
    "build/wcb_m512/src/rtl/wcb_regs.sv",
    "build/wcb_m512/src/rtl/wcb_skid.sv",
    "build/wcb_m512/src/rtl/wcb_outreg.sv",
    "build/wcb_m512/src/rtl/wcb_fifo.sv",
    "build/wcb_m512/src/rtl/wcb_ingress.sv",
    "build/wcb_m512/src/rtl/wcb_tracker.sv",
    "build/wcb_m512/src/rtl/wcb_linebuf.sv",
    "build/wcb_m512/src/rtl/wcb_drain.sv",
    "build/wcb_m512/src/rtl/wcb_scoreboard.sv",
    "build/wcb_m512/src/rtl/wcb_read.sv",
    "build/wcb_m512/src/rtl/wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "build/wcb_m512/src/tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=collide +seed=4",
      "+test=full +seed=5",
      "+test=latency +seed=6",
      "+test=errors +seed=7 +unrequested",
      "+test=timeout +seed=8",
      "+test=ahb +seed=9",
      "+test=reset +seed=10 +unrequested",
      "+test=crossing +seed=11 +unrequested"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wcb_ref.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/layout.mk",
    "sdc": [
      "constraints/wcb_m512_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
