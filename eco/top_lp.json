{
  "top": "irf_top",
  "files": [
    "build/eco/rtl/irf_clock_gate.v",
    "build/eco/rtl/irf_sync.v",
    "build/eco/rtl/irf_sync_clear.v",
    "build/lp/rtl/irf_isolate.v",
    "build/lp/rtl/irf_sram_64x64.v",
    "build/lp/rtl/irf_part_window.v",
    "build/lp/rtl/irf_part_swap.v",
    "build/lp/rtl/irf_part.v",
    "build/eco/rtl/irf_issue.v",
    "build/eco/rtl/irf_cfg_port.v",
    "build/eco/rtl/irf_wsu.v",
    "build/eco/rtl/irf_writeback.v",
    "build/eco/rtl/irf_crossbar.v",
    "build/eco/rtl/irf_bypass.v",
    "build/eco/rtl/irf_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irf_top_tb",
    "files": [
      "build/eco/tb/irf_model.sv",
      "build/eco/tb/irf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=pipeline +seed=4",
      "+test=traps +seed=5",
      "+test=wbfill +seed=6",
      "+test=cfgport_busy +seed=7",
      "+test=handshake +seed=8",
      "+test=resets +seed=9",
      "+test=resets +seed=10",
      "+test=cutswap +seed=11",
      "+test=cleanwin +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/irf_model.sv",
  "macros": [
    "irf_part",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irf_top/config.mk",
    "sdc": [
      "constraints/irf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operands_per_cycle",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
